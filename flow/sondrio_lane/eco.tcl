source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

# extracted parasitics from the sign-off run
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}

# repair, with the routed cells held in place
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_timing -setup -hold -hold_margin 0.03
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# reroute the nets of new, resized or moved cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $report_dir/6_eco.drc.rpt -droute_end_iter 64
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
save_stage 6_final
