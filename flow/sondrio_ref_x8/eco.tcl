# the released eco.tcl of flow/common with this level's own settings; the released one is stamped into the released
# stages and stays as it is
source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl
# the routing stage's guides for the trunk arms, which the repair stage writes again after each global route
source [file dirname [info script]]/trunk_guides.tcl

set ::clock_tree_built 1
load_stage 5_2_route
set_propagated_clock [all_clocks]
tighten_lane_setup
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
# the test inputs are free, so that shift paths get hold repair too
unset_case_analysis [get_ports [dict get {sondrio_lane {scan_en bist_mode} sondrio_ref {scan_en test_mode}} $level]]

# extracted parasitics of the routed level
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/5_3_eco.$name.spef
  # sign-off takes the rules' capacitance 1.12 times for the slow corner's setup and 0.88 times for the fast
  # corner's hold; on the nominal figures the lane's first routed pass missed setup by 0.17 ns at sign-off
  foreach corner $::corners {
    set scaled $::build_dir/5_3_eco.$name.$corner.spef
    exec python3 $::flow_dir/../scripts/scale_spef.py $::build_dir/5_3_eco.$name.spef $scaled \
      [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    read_spef -corner $corner $scaled
  }
  report_worst_slack -max -digits 3 > $::report_dir/5_3_eco.$name.rpt
  report_worst_slack -min -digits 3 >> $::report_dir/5_3_eco.$name.rpt
  report_check_types -max_slew -max_capacitance -violators >> $::report_dir/5_3_eco.$name.rpt
}

proc violation_count {command} {
  if {[catch {$command} count]} {
    return 1
  }
  return $count
}

proc level_is_clean {} {
  return [expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
                && [violation_count sta::max_slew_violation_count] == 0
                && [violation_count sta::max_capacitance_violation_count] == 0}]
}

read_extraction before

# a level with clock branches of its own balances them again on each extraction, ahead of repair
set balance_script [file dirname [info script]]/clock_balance.tcl
if {[file exists $balance_script]} {
  source $balance_script
  set_arms_held 1
  file delete $report_dir/5_3_eco.balance.rpt
} else {
  proc branches_balanced {} {
    return 1
  }
}

# repair, then a new detailed route
# a net is rerouted when its pins, or the place or master of a cell on it, changed
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] \
                      [$inst getOrient] [[$inst getMaster] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# a level that meets timing and the electrical limits on its extracted parasitics is kept as routed;
# otherwise it is repaired, placed and routed again, and a second round takes what the new wires broke
set block [ord::get_db_block]
set round 0
while {!([level_is_clean] && [branches_balanced]) && $round < 2} {
  incr round
  puts "eco: repair round $round"
  remove_fillers
  set before [net_signatures]
  set before_cells [dict create]
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] 1
  }
  global_route -start_incremental
  if {[file exists $balance_script]} {
    puts "eco: [balance_clock_branches round$round] clock delay cells changed"
  }

  # the reset tree from an asynchronous reset port is timed by recovery checks, which timing repair
  # leaves alone, so its buffers are made strong enough for the long wires of the level
  set reset_port [$block findBTerm rst_n]
  if {$level eq "sondrio_lane" && $reset_port ne "NULL"} {
    set strong [[ord::get_db] findMaster sg13g2_buf_8]
    set nets [list [$reset_port getNet]]
    set resized 0
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          continue
        }
        if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
          $inst swapMaster $strong
          incr resized
        }
        lappend nets [[$inst findITerm X] getNet]
      }
    }
    puts "eco: $resized reset buffers resized"
  }
  repair_design -slew_margin 30 -cap_margin 20
  repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.12 -repair_tns 100 -max_buffer_percent 50
  # new and resized cells are placed around the routed ones, which then move only where that left an overlap
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  check_placement -verbose

  # every signal wire goes, and the router works from the kept guides: wires read back from the
  # database at the macro pins stop an incremental detailed route (DRT-1010, a non-orthogonal wire)
  set touched 0
  dict for {name pins} [net_signatures] {
    if {!([dict exists $before $name] && [dict get $before $name] eq $pins)} {
      incr touched
    }
  }
  puts "eco: $touched nets with new pins"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  trunk_guides
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  detailed_route -output_drc $report_dir/5_3_eco.drc.rpt -droute_end_iter 64 -verbose 1

  # rerouted nets can break antenna rules again
  set antenna_round 0
  while {[check_antennas] > 0 && $antenna_round < 4} {
    remove_fillers
    set_arms_held 0
    repair_antennas -ratio_margin 20
    set_arms_held 1
    trunk_guides
    filler_placement {sg13g2_fill_1 sg13g2_fill_2}
    global_connect
    detailed_route -output_drc $report_dir/5_3_eco.drc.rpt -droute_end_iter 64 -verbose 1
    incr antenna_round
  }
  check_antennas -report_file $report_dir/5_3_eco.antenna.rpt

  # a diode beside each gate that the antenna rounds left over its ratio, as in the released top's last
  # stage; in run 84 four rounds left one reset gate at 324.7 against 200, whose diodes stood elsewhere on the net
  set violations {}
  set report [open $report_dir/5_3_eco.antenna.rpt]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      set inst_name ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst_name pin_name]} {
    } elseif {[string match *VIOLATED* $line] && $inst_name ne ""} {
      if {[lsearch -exact $violations [list $net_name $inst_name]] < 0} {
        lappend violations [list $net_name $inst_name]
      }
    }
  }
  close $report
  if {[llength $violations] > 0} {
    remove_fillers
    global_route -start_incremental
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set gate_diodes {}
    foreach violation $violations {
      lassign $violation net_name inst_name
      set gate [$block findInst [string map {\\ ""} $inst_name]]
      if {$gate eq "NULL"} {
        set gate [$block findInst $inst_name]
      }
      if {$gate eq "NULL"} {
        error "eco: antenna report names $inst_name, which the block does not hold"
      }
      if {[[$gate getMaster] getType] eq "BLOCK"} {
        puts "eco: antenna violation at a lane pin on $net_name, left to the check below"
        continue
      }
      set diode [odb::dbInst_create $block $diode_master eco_gate_diode_${round}_[llength $gate_diodes]]
      [$diode findITerm A] connect [$block findNet $net_name]
      $diode setLocation {*}[$gate getLocation]
      $diode setPlacementStatus PLACED
      lappend gate_diodes $diode
    }
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $gate_diodes $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    foreach violation $violations {
      set net [$block findNet [lindex $violation 0]]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    trunk_guides
    filler_placement {sg13g2_fill_1 sg13g2_fill_2}
    global_connect
    detailed_route -output_drc $report_dir/5_3_eco.drc.rpt -droute_end_iter 64 -verbose 1
    puts "eco: [llength $violations] diodes beside gates left over the antenna ratio"
    check_antennas -report_file $report_dir/5_3_eco.antenna.rpt
    if {[check_antennas] > 0} {
      error "eco: nets over the antenna ratio remain after the gate diodes, see $report_dir/5_3_eco.antenna.rpt"
    }
  }

  # extraction drops the router's patches from the session, so the database is written first
  save_stage 5_3_eco
  read_extraction round$round
}

if {[file exists $balance_script]} {
  set report [open $report_dir/5_3_eco.balance.rpt a]
  puts $report "after round $round: spread [format %.3f [expr {[balance_spread [clock_groups]] * 1e9}]] ns"
  dict for {group arrival} [group_arrivals [clock_groups]] {
    puts $report [format "  %-10s %.3f ns" $group [expr {$arrival * 1e9}]]
  }
  close $report
}

# a level kept as routed is the routed database itself, since this session's extraction dropped its patches
if {$round == 0} {
  file copy -force $build_dir/5_2_route.odb $build_dir/5_3_eco.odb
}
