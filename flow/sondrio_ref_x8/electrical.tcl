# last electrical repair on the repaired top, on the scaled extraction, as on the lane
# the repair stage's last round is rerouted and extracted but never repaired again: run 92 ended with a gate at
# 2.87 ns of slew against 2.51 ns
source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/trunk_guides.tcl
source [file dirname [info script]]/clock_balance.tcl

set ::clock_tree_built 1
load_stage 5_3_eco
set_propagated_clock [all_clocks]
# new buffers drive whole nets here, so none is the weakest size
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
set_routing_layers -signal $routing_layers
unset_case_analysis [get_ports {scan_en test_mode}]

proc read_extraction {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/5_4_eco.$name.spef
  foreach corner $::corners {
    set scaled $::build_dir/5_4_eco.$name.$corner.spef
    exec python3 $::flow_dir/../scripts/scale_spef.py $::build_dir/5_4_eco.$name.spef $scaled \
      [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    read_spef -corner $corner $scaled
  }
  report_worst_slack -max -digits 3 > $::report_dir/5_4_eco.$name.rpt
  report_worst_slack -min -digits 3 >> $::report_dir/5_4_eco.$name.rpt
  report_check_types -max_slew -max_capacitance -violators >> $::report_dir/5_4_eco.$name.rpt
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

read_extraction before
set violations [electrical_violations]
puts "electrical: $violations slew and capacitance violations on the repaired top"
if {$violations == 0} {
  file copy -force $build_dir/5_3_eco.odb $build_dir/5_4_eco.odb
  return
}

# design repair alone, so that setup and hold keep the repair stage's result
set block [ord::get_db_block]
remove_fillers
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] 1
}
global_route -start_incremental

# a buffer halfway along each net over 95% of its slew or capacitance limit, as the released top's last stage
# puts them; design repair left a nand4_1 on 164 fF at 2.92 ns of slew against 2.51 in a trial on run 92
# the stage's extraction and sign-off's differ a little (run 52 read a pin at 300.3 fF against 300 that
# this stage read just under), so every pin over 95% of its limit counts as over
set limit_share 0.95
# every pin with a limit, in fF and ps, since two digits of pF leave 3% of a 300 fF limit unread
set_cmd_units -capacitance fF -time ps
report_check_types -max_slew -max_capacitance -max_count 1000000 > $report_dir/5_4_eco.margin.rpt
set_cmd_units -capacitance pF -time ns

# a buffer beside the driver of each net over its slew or capacitance limit, with the margin above
# rows of the report: pin, limit, value, slack
set nets {}
set margin_pins 0
set checked_pins 0
set report [open $report_dir/5_4_eco.margin.rpt]
foreach line [split [read $report] "\n"] {
  if {![regexp {\((MET|VIOLATED)\)$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) } $line -> pin_name limit value slack]} {
    error "electrical: unread line of the slew and capacitance report: $line"
  }
  incr checked_pins
  if {$value <= $limit_share * $limit} {
    continue
  }
  incr margin_pins
  set net [get_nets -of_objects [get_pins $pin_name]]
  if {[lsearch -exact $nets [get_full_name $net]] < 0} {
    lappend nets [get_full_name $net]
  }
}
close $report
if {$checked_pins == 0} {
  error "electrical: no pin read from the slew and capacitance report"
}
# the buffer goes halfway between the driver and the loads' centre, so each half of the wire keeps
# about the delay it had; beside the driver, a strong buffer sped up a map address net and left
# 0.011 ns of hold at the macro, whose hold time is 0.29 ns (0.047 ns halfway with sg13g2_buf_4)
set microns [expr {2.0 * [$block getDbUnitsPerMicron]}]
set buffers 0
foreach net_name $nets {
  set net [$block findNet $net_name]
  # the trunk arms and the clock nets are the tree's to drive
  if {[$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
    puts "electrical: $net_name left to the clock tree"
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
  if {$loads == 0 || ![info exists driver_x]} {
    error "electrical: net $net_name has no driver or no load among the cells"
  }
  set x [expr {($driver_x + $load_x / double($loads)) / $microns}]
  set y [expr {($driver_y + $load_y / double($loads)) / $microns}]
  unset driver_x driver_y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net_name] -location [list $x $y] \
    -buffer_name electrical_buffer_[incr buffers]
}
puts "electrical: $buffers buffers on [llength $nets] nets over [expr {$limit_share * 100}]% of their slew or capacitance limit ($margin_pins of $checked_pins pins)"

repair_design -slew_margin 30 -cap_margin 20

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

# every signal wire goes and the router works from the kept guides, as in the repair stage (DRT-1010)
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
trunk_guides
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
detailed_route -output_drc $report_dir/5_4_eco.drc.rpt -droute_end_iter 64 -verbose 1

set antenna_round 0
while {[check_antennas] > 0 && $antenna_round < 4} {
  remove_fillers
  set_arms_held 0
  repair_antennas -ratio_margin 20
  set_arms_held 1
  trunk_guides
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  detailed_route -output_drc $report_dir/5_4_eco.drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_round
}
check_antennas -report_file $report_dir/5_4_eco.antenna.rpt

# a diode beside each gate that the antenna rounds left over its ratio, as in the released top's last
# stage; in run 84 four rounds left one reset gate at 324.7 against 200, whose diodes stood elsewhere on the net
set violations {}
set report [open $report_dir/5_4_eco.antenna.rpt]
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
      error "electrical: antenna report names $inst_name, which the block does not hold"
    }
    if {[[$gate getMaster] getType] eq "BLOCK"} {
      puts "electrical: antenna violation at a lane pin on $net_name, left to the check below"
      continue
    }
    set diode [odb::dbInst_create $block $diode_master electrical_gate_diode_[llength $gate_diodes]]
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
  detailed_route -output_drc $report_dir/5_4_eco.drc.rpt -droute_end_iter 64 -verbose 1
  puts "electrical: [llength $violations] diodes beside gates left over the antenna ratio"
  check_antennas -report_file $report_dir/5_4_eco.antenna.rpt
  if {[check_antennas] > 0} {
    error "electrical: nets over the antenna ratio remain after the gate diodes, see $report_dir/5_4_eco.antenna.rpt"
  }
}

save_stage 5_4_eco
read_extraction after
puts "electrical: [electrical_violations] slew and capacitance violations after the repair"
