source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl

load_stage 4_cts
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# antenna diodes at the lanes
# the lane abstract has no antenna data, so every net that enters a lane gets a diode beside its driver
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach lane [insts_of $lane_cell] {
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set cell [odb::dbInst_create $block $diode lane_diode_[incr count]]
    [$cell findITerm A] connect $net
    set driver [$net getFirstOutput]
    set anchor [expr {$driver eq "NULL" ? [$iterm getBBox] : [[$driver getInst] getBBox]}]
    $cell setLocation [$anchor xMin] [$anchor yMin]
    $cell setPlacementStatus PLACED
  }
}
global_connect
detailed_placement

# global route
# wide reserves on the low layers keep detailed routing short on this kit
set_routing_layers -signal $routing_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_route.congestion.rpt
estimate_parasitics -global_routing

# repair on global routes
global_route -start_incremental
repair_timing -setup -hold -hold_margin 0.03
detailed_placement
global_route -end_incremental
repair_antennas -iterations 5 -ratio_margin 30
estimate_parasitics -global_routing
report_stage 5_1_grt

# fill ahead of detailed routing, without decaps
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect

# detailed route
detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
  -output_drc $report_dir/5_route.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/5_route.antenna.rpt
save_stage 5_route
