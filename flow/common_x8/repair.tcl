# Procedures of the eight-channel levels' repair and electrical stages, one copy for the lane and the top.
# The top's stages define set_arms_held and trunk_guides ahead of rerouting, which the reroute uses where
# they exist.

# extracted parasitics of the routed level
# sign-off takes the rules' capacitance 1.12 times for the slow corner's setup and 0.88 times for the fast
# corner's hold; on the nominal figures the lane's first routed pass missed setup by 0.17 ns at sign-off
proc read_extraction {stage name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$stage.$name.spef
  foreach corner $::corners {
    set scaled $::build_dir/$stage.$name.$corner.spef
    exec python3 $::flow_dir/../scripts/scale_spef.py $::build_dir/$stage.$name.spef $scaled \
      [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    read_spef -corner $corner $scaled
  }
  report_worst_slack -max -digits 3 > $::report_dir/$stage.$name.rpt
  report_worst_slack -min -digits 3 >> $::report_dir/$stage.$name.rpt
  report_check_types -max_slew -max_capacitance -violators >> $::report_dir/$stage.$name.rpt
}

proc violation_count {command} {
  if {[catch {$command} count]} {
    return 1
  }
  return $count
}

proc electrical_violations {} {
  return [expr {[violation_count sta::max_slew_violation_count] + [violation_count sta::max_capacitance_violation_count]}]
}

proc level_is_clean {setup_margin} {
  return [expr {[sta::worst_slack_cmd max] >= $setup_margin && [sta::worst_slack_cmd min] >= 0
                && [electrical_violations] == 0}]
}

# the repair stages leave scan_en free, so that shift paths get hold repair, but only mode shift times it, at
# 40 ns, while the functional and BIST modes hold it at 0; the functional period would bind its fan-out to
# every flip-flop, which the lane boundary budget's driver missed by 0.56 ns at global routing, so setup from
# it takes two cycles here
proc relax_scan_enable {} {
  set_multicycle_path -setup 2 -from [get_ports scan_en]
  set_multicycle_path -hold 1 -from [get_ports scan_en]
}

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

proc cell_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# the reset tree from an asynchronous reset port is timed by recovery checks, which timing repair
# leaves alone, so its buffers are made strong enough for the long wires of the level
proc strengthen_reset_buffers {port} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster sg13g2_buf_8]
  set nets [list [[$block findBTerm $port] getNet]]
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
  puts "repair: $resized reset buffers resized"
}

# a buffer beside each weak driver (size 1) of a long wire, with an output slew of min_slew or more at the slow
# corner, on a path short of the given slack
# no larger xnor2, xor2 or a22oi exists, and repair could not buffer these nets (RSZ-0075): run 84's ring
# endpoint ended at -0.050 ns behind a nand2_1, an a22oi_1 and an xnor2_1 with output slews of 0.7 to
# 1.5 ns at the slow corner
proc buffer_weak_drivers {margin min_slew buffer_cell tag} {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set ref [get_property [get_cells -of_objects $pin] ref_name]
      if {![string match *_1 $ref] || [regexp {^sg13g2_(buf|inv|s?df|dl|sdl|slgcp|lgcp)} $ref]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew >= $min_slew} {
        dict set drivers [get_full_name $pin] [list $pin $ref $slew]
      }
    }
  }
  set count 0
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  dict for {name driver} $drivers {
    lassign $driver pin ref slew
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] \
      -location [list [expr {$x / $microns}] [expr {$y / $microns}]] -buffer_name ${tag}_[incr count]
    puts "repair: driver buffer ${tag}_$count at $name ($ref, [format %.3f $slew] ns)"
  }
  return $count
}

# a buffer halfway along each net whose driver or loads stand above the given shares of their slew or
# capacitance limits on this session's extraction, so that sign-off's reading keeps the planned margins
# a buffer beside the driver sped up a map address net and left 0.011 ns of hold at the macro, whose hold time
# is 0.29 ns (0.047 ns halfway with sg13g2_buf_4)
proc buffer_margin_nets {slew_share capacitance_share report_file tag} {
  set block [ord::get_db_block]
  # every pin with a limit, in fF and ps, since two digits of pF leave 3% of a 300 fF limit unread
  set_cmd_units -capacitance fF -time ps
  report_check_types -max_slew -max_capacitance -max_count 1000000 > $report_file
  set_cmd_units -capacitance pF -time ns

  # rows of the report: pin, limit, value, slack, under a title of each kind
  set nets {}
  set checked 0
  set above 0
  set share ""
  set report [open $report_file]
  foreach line [split [read $report] "\n"] {
    if {[string trim $line] eq "max slew"} {
      set share $slew_share
    } elseif {[string trim $line] eq "max capacitance"} {
      set share $capacitance_share
    }
    if {![regexp {\((MET|VIOLATED)\)$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) } $line -> pin_name limit value slack] || $share eq ""} {
      error "repair: unread line of the slew and capacitance report: $line"
    }
    incr checked
    if {$value <= $share * $limit} {
      continue
    }
    incr above
    # a port's row names the port, whose net the driving cell of the constraints drives
    if {[string first / $pin_name] < 0} {
      set net [[[$block findBTerm $pin_name] getNet] getName]
    } else {
      set net [[[sta::sta_to_db_pin [get_pins $pin_name]] getNet] getName]
    }
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  close $report
  if {$checked == 0} {
    error "repair: no pin read from the slew and capacitance report"
  }

  set microns [expr {2.0 * [$block getDbUnitsPerMicron]}]
  set buffers 0
  foreach net_name $nets {
    set net [$block findNet $net_name]
    # the trunk arms and the clock nets are the tree's to drive
    if {[$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
      puts "repair: $net_name left to the clock tree"
      continue
    }
    set loads 0
    set load_x 0
    set load_y 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isOutputSignal]} {
        set driver_x $x
        set driver_y $y
      } else {
        incr loads
        set load_x [expr {$load_x + $x}]
        set load_y [expr {$load_y + $y}]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set box [$bterm getBBox]
        set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {$loads == 0 || ![info exists driver_x]} {
      error "repair: net $net_name has no driver or no load among the cells"
    }
    set x [expr {($driver_x + $load_x / double($loads)) / $microns}]
    set y [expr {($driver_y + $load_y / double($loads)) / $microns}]
    unset driver_x driver_y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net_name] -location [list $x $y] \
      -buffer_name ${tag}_[incr buffers]
  }
  puts "repair: $buffers buffers on [llength $nets] nets above [expr {$slew_share * 100}]% of a slew limit or\
        [expr {$capacitance_share * 100}]% of a capacitance limit ($above of $checked pins)"
  return $buffers
}

# new and resized cells are placed around the cells that stood before, which then move only where that
# left an overlap
proc place_new_cells {before_cells} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# every signal wire goes, and the router works from the kept guides: wires read back from the
# database at the macro pins stop an incremental detailed route (DRT-1010, a non-orthogonal wire)
proc destroy_signal_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc guide_trunk {} {
  if {[info commands trunk_guides] ne ""} {
    trunk_guides
  }
}

proc hold_arms {held} {
  if {[info commands set_arms_held] ne ""} {
    set_arms_held $held
  }
}

# detailed route after the incremental global route, then antenna rounds, since rerouted nets can break
# antenna rules again
proc route_and_repair_antennas {stage} {
  guide_trunk
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  detailed_route -output_drc $::report_dir/$stage.drc.rpt -droute_end_iter 64 -verbose 1
  set round 0
  while {[check_antennas] > 0 && $round < 4} {
    remove_fillers
    hold_arms 0
    repair_antennas -ratio_margin 20
    hold_arms 1
    guide_trunk
    filler_placement {sg13g2_fill_1 sg13g2_fill_2}
    global_connect
    detailed_route -output_drc $::report_dir/$stage.drc.rpt -droute_end_iter 64 -verbose 1
    incr round
  }
  check_antennas -report_file $::report_dir/$stage.antenna.rpt
}

# a diode beside each gate that the antenna rounds left over its ratio, as in the released top's last
# stage; in run 84 four rounds left one reset gate at 324.7 against 200, whose diodes stood elsewhere on the net
proc diodes_at_gates {stage tag} {
  set block [ord::get_db_block]
  set violations {}
  set report [open $::report_dir/$stage.antenna.rpt]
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
  if {[llength $violations] == 0} {
    return
  }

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
      error "repair: antenna report names $inst_name, which the block does not hold"
    }
    if {[[$gate getMaster] getType] eq "BLOCK"} {
      puts "repair: antenna violation at a lane pin on $net_name, left to the check below"
      continue
    }
    set diode [odb::dbInst_create $block $diode_master ${tag}_[llength $gate_diodes]]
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
  guide_trunk
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  detailed_route -output_drc $::report_dir/$stage.drc.rpt -droute_end_iter 64 -verbose 1
  puts "repair: [llength $violations] diodes beside gates left over the antenna ratio"
  check_antennas -report_file $::report_dir/$stage.antenna.rpt
  if {[check_antennas] > 0} {
    error "repair: nets over the antenna ratio remain after the gate diodes, see $::report_dir/$stage.antenna.rpt"
  }
}

# Last electrical repair on the repaired level, on the scaled extraction: a buffer beside each weak driver of
# a long wire on the slowest paths, a buffer on each net above the planned margins, then design repair.
# The repair stage's last round is rerouted and extracted but never repaired again: in run 91 its fanout
# repair put a buf_1 (fanout21093) on 650 um of BIST address wire to two macros, judged without wire, and
# sign-off read 1.38 ns of slew at both macro pins against 0.595 ns.
# The plan keeps slew within 90% and capacitance within 85% of each pin's limit; the stage buffers nets
# above 88% and 83%, since its extraction and sign-off's differ a little (run 52 read a pin at 300.3 fF
# against 300 that the stage read just under). A level with nothing to change is kept as repaired.
proc electrical_stage {test_inputs} {
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  load_stage 5_3_eco
  set_propagated_clock [all_clocks]
  # new buffers drive whole nets here, so none is the weakest size
  set_dont_use [concat $::dont_use_cells sg13g2_buf_1]
  set_routing_layers -signal $::routing_layers
  unset_case_analysis [get_ports $test_inputs]
  relax_scan_enable
  # the top's exceptions of its repair stage (settings.tcl), which run 119's electrical stage left out, so that
  # it read -0.926 ns of setup where the repair stage read +0.018
  if {[info commands level_exceptions] ne ""} {
    level_exceptions
  }

  read_extraction 5_4_eco before
  puts "electrical: [electrical_violations] slew and capacitance violations on the repaired level"
  remove_fillers
  set before [net_signatures]
  set before_cells [cell_names]
  global_route -start_incremental

  # the drivers are found on the extraction, before design repair changes nets that the timer then reads
  # without wire (in run 94 a ring path looked fast enough after design repair and was left); the 0.3 ns
  # keeps the reroute's changes of a few tens of ps from failing setup (run 93: -0.058 ns behind an
  # a22oi_1 on 106 fF and an xnor2_1 on 86 fF)
  set drivers [buffer_weak_drivers 0.3 0.5 sg13g2_buf_4 electrical_driver_buffer]
  puts "electrical: $drivers weak drivers buffered"
  buffer_margin_nets 0.88 0.83 $::report_dir/5_4_eco.margin.rpt electrical_buffer
  if {[info commands level_buffers] ne ""} {
    level_buffers
  }
  repair_design -slew_margin 30 -cap_margin 20
  place_new_cells $before_cells

  set touched 0
  dict for {name pins} [net_signatures] {
    if {!([dict exists $before $name] && [dict get $before $name] eq $pins)} {
      incr touched
    }
  }
  puts "electrical: $touched nets with new pins"
  if {$touched == 0} {
    file copy -force $::build_dir/5_3_eco.odb $::build_dir/5_4_eco.odb
    return
  }
  destroy_signal_wires
  global_route -end_incremental
  route_and_repair_antennas 5_4_eco
  diodes_at_gates 5_4_eco electrical_gate_diode

  save_stage 5_4_eco
  read_extraction 5_4_eco after
  puts "electrical: [electrical_violations] slew and capacitance violations after the repair"

  # the new wires can break timing and the limits again (run 119: lane input pins at 0.55 ns of 0.40),
  # so the repair stage's rounds follow until the level is clean
  set round 0
  while {![level_is_clean 0] && $round < 2} {
    incr round
    puts "electrical: repair round $round"
    remove_fillers
    set before_cells [cell_names]
    global_route -start_incremental
    repair_design -slew_margin 30 -cap_margin 20
    repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.12 -repair_tns 100 -max_buffer_percent 50
    place_new_cells $before_cells
    destroy_signal_wires
    global_route -end_incremental
    route_and_repair_antennas 5_4_eco
    diodes_at_gates 5_4_eco electrical_gate_diode_$round
    save_stage 5_4_eco
    read_extraction 5_4_eco round$round
  }
}
