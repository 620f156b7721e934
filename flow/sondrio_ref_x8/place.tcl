source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl

if {$::env(PLACE_STEP) eq "global"} {
  load_stage 2_2_pdn
  set_dont_use $dont_use_cells
  set_routing_layers -signal $routing_layers
  set_global_routing_layer_adjustment $routing_layers 0.3

  # pins follow the logic
  global_placement -skip_io -density $place_density
  constrain_pins
  place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.84

  global_placement -density $place_density -timing_driven -routability_driven

  # scan chains by placement
  source $flow_dir/common/scan.tcl
  stitch_scan_chains $scan_chains $scan_excluded $report_dir/3_1_gpl.chains.rpt
  save_stage 3_1_gpl

  check_constraints 3_1_gpl
  exit
}

load_stage 3_1_gpl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
set_global_routing_layer_adjustment $routing_layers 0.3

# one mode's constraints in place of the last one's
# each mode's file sets its own case analysis, so what another mode held constant is freed first
set bist_mode_flop [get_cells -of_objects [get_pins -of_objects [get_nets u_top_mbist.u_mode_sync.stage1] -filter "lib_pin_name == D"]]
set held_pins [concat [get_ports {scan_en test_mode}] [get_pins u_lane*/scan_out*] \
                 [get_pins -of_objects $bist_mode_flop -filter "lib_pin_name == Q"]]
# read_sdc adds to what an earlier file set, and the functional and BIST files' acknowledge exception
# starts at clock clk, so it would hold the shift file's scan_en to the crossing limit there (run 124:
# -9.457 ns at the read data flip-flops' scan enables; run 136 -9.506); each file sets its own again
set ack_ends [get_cells {u_cfg_port.u_ack_sync.stage1* u_cfg_port.cfg_rdata*}]
proc read_mode {mode} {
  unset_case_analysis $::held_pins
  unset_path_exceptions -from [get_clocks clk] -to $::ack_ends
  read_sdc $::flow_dir/sdc/$::level.$mode.sdc
}

# electrical repair
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
buffer_ports

# the lanes' chain outputs cross the top on nets that the functional modes hold constant, which
# buffer_ports leaves alone, so each gets its port buffer here
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${name}_port_buffer]
  $buffer setLocation [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]
  $buffer setPlacementStatus PLACED
  $bterm disconnect
  # the port's net takes the port's name and the chain's net a new one, since a netlist makes a port and
  # a net of one name the same wire
  $net rename ${name}_chain
  set port_net [odb::dbNet_create $block [$bterm getName]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  $bterm connect $port_net
}

# buffers at the lane pins
# each lane output drives only a buffer beside its pin, and each lane input is driven by one, so that the
# lanes see no more than the load and transition of the lane boundary budget, whatever the top's wires are
set pin_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set lane_pin_buffers 0
foreach lane [insts_of $lane_cell] {
  foreach direction {output input} {
    foreach iterm [$lane getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isOutputSignal] != ($direction eq "output")} {
        continue
      }
      if {$direction eq "output" && [llength [$net getBTerms]]} {
        error "lane pins: [$lane getName]/[[$iterm getMTerm] getName] drives port net [$net getName]"
      }
      set moved {}
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[[$other getInst] getMaster] getName]
        } elseif {$direction eq "output" && [$other isInputSignal]} {
          lappend moved $other
        }
      }
      if {$direction eq "input"} {
        # a lane input held by a tie cell has no transition to keep
        if {[string match sg13g2_tie* $driver]} {
          continue
        }
        set moved [list $iterm]
      }
      if {[llength $moved] == 0} {
        continue
      }
      set name lane_${direction}_buffer_[incr lane_pin_buffers]
      set buffer [odb::dbInst_create $block $pin_buffer_master $name]
      lassign [$iterm getAvgXY] found x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set buffered [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $buffered
      foreach term $moved {
        $term disconnect
        $term connect $buffered
      }
    }
  }
}
puts "lane pins: $lane_pin_buffers buffers"

# one driver for each pin group of the map macros
# the map's registers serve all four banks from between the pairs, hundreds of microns from the pin
# edges, so each net gets a buffer in the channel that its pins face
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set pin_groups [dict create]
foreach sram [insts_of $sram_cell] {
  set pair [expr {[[$sram getBBox] yMin] > $core_middle ? "north" : "south"}]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [string match *CLK* [[$iterm getMTerm] getName]]} {
      continue
    }
    dict lappend pin_groups [list [$net getName] $pair] $iterm
  }
}
set dbu [$block getDbUnitsPerMicron]
set pin_buffers 0
dict for {key iterms} $pin_groups {
  set net [$block findNet [lindex $key 0]]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $iterms])}]
    set y [expr {$y + $pin_y / double([llength $iterms])}]
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) < $map_pin_reach * $dbu} {
    continue
  }
  set loads [lmap iterm $iterms {
    get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "lib_pin_name == [[$iterm getMTerm] getName]"
  }]
  insert_buffer -buffer_cell $map_pin_buffer -net [get_nets [$net getName]] -load_pins $loads \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name map_pin_buffer_[incr pin_buffers]
}
puts "map macro pins: $pin_buffers pin group buffers"

# design repair in every mode
# the test inputs are constant in each mode's file, so a last pass with them free buffers their own nets
estimate_parasitics -placement
foreach mode $modes {
  read_mode $mode
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
unset_case_analysis $held_pins
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# setup repair in every mode, the functional one last
foreach mode $modes {
  read_mode $mode
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 3_2_place

# reports, every mode
estimate_parasitics -placement
foreach mode $modes {
  read_mode $mode
  set prefix $report_dir/3_2_place.$mode
  report_worst_slack -max -digits 3 > $prefix.summary.rpt
  report_tns -digits 3 >> $prefix.summary.rpt
  report_worst_slack -min -digits 3 >> $prefix.summary.rpt
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end > $prefix.ends.rpt
  puts "$mode: [exec cat $prefix.summary.rpt]"
}
report_stage 3_2_place

# worst paths of the map's read and write, the deal, the merge and the lanes' ports, with start and end points
read_mode func
set map_macros [get_cells u_scale_map.bank_sram*.u_sram.u_macro]
set lanes [get_cells u_lane*]
set units [dict create \
  map_read [list -from $map_macros] \
  map_write [list -to $map_macros] \
  deal [list -through [get_pins -of_objects [get_cells u_stream_in.*]]] \
  merge [list -through [get_pins -of_objects [get_cells u_merge_out.*]]] \
  lane_in [list -to $lanes] \
  lane_out [list -from $lanes]]
dict for {unit selection} $units {
  set file $report_dir/3_2_place.$unit.rpt
  report_checks -path_delay max {*}$selection -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $file
  report_checks -path_delay max {*}$selection -group_path_count 40 -endpoint_path_count 1 -format end >> $file
}
save_picture 3_2_place
