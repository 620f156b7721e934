source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl

# last repairs on the filled top, for what sign-off found after the repair stage: slew at the
# slow corner's heavier wires, and gates that a later hold cell left far from their lane's diode
set ::clock_tree_built 1
load_stage 6_final
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]
set final_eco_buffer sg13g2_buf_2
set diode_reach 10.0

# sign-off's slow extraction
# the kit's rules are nominal and sign-off scales them by 1.12 at the slow corner
proc read_slow_extraction {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $::build_dir/7_eco.$name.spef
  foreach corner $::corners {
    read_spef -corner $corner $::build_dir/7_eco.$name.spef
  }
}
read_slow_extraction before
report_check_types -max_slew -max_capacitance -violators > $report_dir/7_eco.before.rpt
# the stage's extraction and sign-off's differ a little (run 52 read a pin at 300.3 fF against 300 that
# this stage read just under), so every pin over 95% of its limit counts as over
set limit_share 0.95
# every pin with a limit, in fF and ps, since two digits of pF leave 3% of a 300 fF limit unread
set_cmd_units -capacitance fF -time ps
report_check_types -max_slew -max_capacitance -max_count 1000000 > $report_dir/7_eco.margin.rpt
set_cmd_units -capacitance pF -time ns

# the metal fill goes first, and the global router keeps the routed nets' guides
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
remove_fillers
global_route -start_incremental

# a buffer beside the driver of each net over its slew or capacitance limit, with the margin above
# rows of the report: pin, limit, value, slack
set nets {}
set margin_pins 0
set checked_pins 0
set report [open $report_dir/7_eco.margin.rpt]
foreach line [split [read $report] "\n"] {
  if {![regexp {\((MET|VIOLATED)\)$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) } $line -> pin_name limit value slack]} {
    error "final eco: unread line of the slew and capacitance report: $line"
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
  error "final eco: no pin read from the slew and capacitance report"
}
# the buffer goes halfway between the driver and the loads' centre, so each half of the wire keeps
# about the delay it had; beside the driver, a strong buffer sped up a map address net and left
# 0.011 ns of hold at the macro, whose hold time is 0.29 ns (0.047 ns halfway with sg13g2_buf_4)
set microns [expr {2.0 * [$block getDbUnitsPerMicron]}]
set buffers 0
foreach net_name $nets {
  set net [$block findNet $net_name]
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
    error "final eco: net $net_name has no driver or no load among the cells"
  }
  set x [expr {($driver_x + $load_x / double($loads)) / $microns}]
  set y [expr {($driver_y + $load_y / double($loads)) / $microns}]
  unset driver_x driver_y
  insert_buffer -buffer_cell $final_eco_buffer -net [get_nets $net_name] -location [list $x $y] \
    -buffer_name final_eco_buffer_[incr buffers]
}
puts "final eco: $buffers buffers on [llength $nets] nets over [expr {$limit_share * 100}]% of their slew or capacitance limit ($margin_pins of $checked_pins pins)"

# a strong buffer beside each lane's chain output
# the lane drives its chain output through a small cell, and the wire to the south edge loaded
# u_lane0/scan_out[0] with 0.411 pF: 3.056 ns from the lane's scan_en and 2.64 ns of slew at the port
# buffer against 2.51 (run 131), which no repair stage saw since func holds the chain outputs at 0
set chain_buffer sg13g2_buf_8
set dbu [$block getDbUnitsPerMicron]
set chain_buffers 0
foreach lane [insts_of $lane_cell] {
  foreach lane_pin [$lane getITerms] {
    set net [$lane_pin getNet]
    if {![string match scan_out* [[$lane_pin getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    lassign [$lane_pin getAvgXY] found x y
    if {!$found} {
      error "final eco: [$lane getName]/[[$lane_pin getMTerm] getName] has no pin shape"
    }
    insert_buffer -buffer_cell $chain_buffer -net [get_nets [$net getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name final_eco_chain_buffer
    incr chain_buffers
  }
}
if {$chain_buffers == 0} {
  error "final eco: no lane chain output found"
}
puts "final eco: $chain_buffers buffers beside the lanes' chain outputs"

# setup and hold in mode shift, on the slow extraction
# scan_en runs into each lane and back out through its gated chain output to the south edge, a path that the
# repair stages, timed in func with the lanes' chain outputs held at 0, never see (-1.97 ns at placement);
# and with no hold allowance at the clk pin it reaches the top's own scan enables 2.26 ns early, since no
# repair stage gives it an input delay
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set mode_flop [get_cells -of_objects [get_pins -of_objects [get_nets u_top_mbist.u_mode_sync.stage1] -filter "lib_pin_name == D"]]
set held_pins [concat [get_ports {scan_en test_mode}] [get_pins u_lane*/scan_out*] \
                 [get_pins -of_objects $mode_flop -filter "lib_pin_name == Q"]]
unset_case_analysis $held_pins
# the functional file's acknowledge exception starts at clock clk and so would hold scan_en to 8.474 ns,
# which the shift file's own exception leaves out (-12.457 ns read with both)
set ack_ends [get_cells {u_cfg_port.u_ack_sync.stage1* u_cfg_port.cfg_rdata*}]
unset_path_exceptions -from [get_clocks clk] -to $ack_ends
read_sdc $flow_dir/sdc/$level.shift.sdc
set_propagated_clock [all_clocks]
puts "final eco: shift setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns before repair"
repair_timing -setup -hold -setup_margin 0.3 -hold_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -max_buffer_percent 10
puts "final eco: shift setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns after repair"
unset_case_analysis $held_pins
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
unset_input_delay -clock clk [get_ports scan_en]

# a diode beside every gate that a lane output drives
# hold repair put new cells on these nets after the diodes were placed, and the kit's stricter antenna
# reading counts a diode only where the lower metals join it to the gate
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set reach [expr {round($diode_reach * [$block getDbUnitsPerMicron])}]
set diodes 0
foreach lane [insts_of $lane_cell] {
  foreach lane_pin [$lane getITerms] {
    set net [$lane_pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$lane_pin isInputSignal]} {
      continue
    }
    set gates {}
    set protected {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {$master eq $diode_master} {
        lappend protected [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [$master getType] ne "BLOCK"} {
        lappend gates [$iterm getInst]
      }
    }
    foreach gate $gates {
      lassign [$gate getLocation] gate_x gate_y
      set near 0
      foreach diode $protected {
        lassign [$diode getLocation] x y
        if {abs($x - $gate_x) + abs($y - $gate_y) <= $reach} {
          set near 1
        }
      }
      if {!$near} {
        set diode [odb::dbInst_create $block $diode_master final_eco_diode_[incr diodes]]
        [$diode findITerm A] connect $net
        $diode setLocation $gate_x $gate_y
        $diode setPlacementStatus PLACED
      }
    }
  }
}
puts "final eco: $diodes diodes beside gates that lanes drive"

# new and resized cells go into the gaps of the fill cells, and the rest of the placement stays
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kept [expr {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]}]
  if {[$inst getPlacementStatus] eq "PLACED" && $kept && ![string match final_eco_* $name]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# every signal wire goes and the router works from the kept guides, as in the repair stage, since a
# fresh global route gave 133 nets over the antenna rules and one that four repair rounds left
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
detailed_route -output_drc $report_dir/7_eco.drc.rpt -droute_end_iter 64 -verbose 1
set round 0
while {[check_antennas] > 0 && $round < 4} {
  remove_fillers
  repair_antennas -ratio_margin 20
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  detailed_route -output_drc $report_dir/7_eco.drc.rpt -droute_end_iter 64 -verbose 1
  incr round
}
check_antennas -report_file $report_dir/7_eco.antenna.rpt

# a diode beside each gate that the rounds left over its ratio, in up to three rounds
# repair_antennas put its diodes on another stretch of such a net, up to 35 um from the gate (run 57),
# where they did not lower the gate's ratio; in run 134 one round of these diodes left both nets over the
# ratio (282.8 and 260.6 against 200 on Metal2 at two sample registers' D pins), so a gate still over it
# after the reroute gets another diode
set gate_round 0
while {$gate_round < 3} {
  set violations {}
  set report [open $report_dir/7_eco.antenna.rpt]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      set pin_name ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst_name pin_name]} {
    } elseif {[string match *VIOLATED* $line] && $pin_name ne ""} {
      if {[lsearch -exact $violations [list $net_name $inst_name]] < 0} {
        lappend violations [list $net_name $inst_name]
      }
    }
  }
  close $report
  if {[llength $violations] == 0} {
    break
  }
  incr gate_round
  remove_fillers
  global_route -start_incremental
  set gate_diodes {}
  foreach violation $violations {
    lassign $violation net_name inst_name
    set gate [$block findInst [string map {\\ ""} $inst_name]]
    if {$gate eq "NULL"} {
      set gate [$block findInst $inst_name]
    }
    if {$gate eq "NULL"} {
      error "final eco: antenna report names $inst_name, which the block does not hold"
    }
    lassign [$gate getLocation] gate_x gate_y
    set diode [odb::dbInst_create $block $diode_master final_eco_gate_diode_[incr diodes]]
    [$diode findITerm A] connect [$block findNet $net_name]
    $diode setLocation $gate_x $gate_y
    $diode setPlacementStatus PLACED
    lappend gate_diodes [list $diode $gate_x $gate_y]
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -index 0 $gate_diodes $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach gate_diode $gate_diodes {
    lassign $gate_diode diode gate_x gate_y
    lassign [$diode getLocation] x y
    puts "final eco: round $gate_round diode [$diode getName] [format %.2f [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double([$block getDbUnitsPerMicron])}]] um from its gate"
  }
  foreach violation $violations {
    set net [$block findNet [lindex $violation 0]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  detailed_route -output_drc $report_dir/7_eco.drc.rpt -droute_end_iter 64 -verbose 1
  puts "final eco: round $gate_round, [llength $violations] diodes beside gates left over the antenna ratio"
  check_antennas -report_file $report_dir/7_eco.antenna.rpt
}
if {[check_antennas] > 0} {
  error "final eco: nets over the antenna ratio remain, see $report_dir/7_eco.antenna.rpt"
}

# fill again, as the final stage does
set fill_rules $build_dir/fill.json
density_fill -rules $fill_rules
global_connect
check_placement -verbose
save_stage 7_eco

write_def $build_dir/7_eco.def
write_verilog $build_dir/7_eco.v
write_sdc $build_dir/7_eco.sdc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco.spef

read_slow_extraction after
report_check_types -max_slew -max_capacitance -violators > $report_dir/7_eco.after.rpt
foreach corner $corners {
  read_spef -corner $corner $build_dir/7_eco.spef
}
report_stage 7_eco
save_picture 7_eco
