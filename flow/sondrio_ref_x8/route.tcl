source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl

set ::clock_tree_built 1

# the trunk arms' guides, which the repair stage writes again after each global route
source [file dirname [info script]]/trunk_guides.tcl

if {$::env(ROUTE_STEP) eq "global"} {
  load_stage 4_cts
  set_propagated_clock [all_clocks]
  tighten_lane_setup
  relax_lane_scan_paths
  set_dont_use $dont_use_cells
  unset_case_analysis [get_ports {scan_en test_mode}]

  # antenna diodes at the lanes
  # the lane abstract carries its ports' gate and diffusion areas, but the kit's stricter antenna reading
  # counts no diode that only a higher metal joins, so a diode goes beside each lane input and each gate that a lane drives
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach lane [insts_of $lane_cell] {
    foreach iterm [$lane getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set anchors {}
      if {[$iterm isInputSignal]} {
        lappend anchors [$iterm getBBox]
      } else {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [$load getInst] ne $lane} {
            lappend anchors [[$load getInst] getBBox]
          }
        }
      }
      foreach anchor $anchors {
        set cell [odb::dbInst_create $block $diode lane_diode_[incr count]]
        [$cell findITerm A] connect $net
        $cell setLocation [$anchor xMin] [$anchor yMin]
        $cell setPlacementStatus PLACED
      }
    }
  }
  global_connect
  detailed_placement

  # global route
  # wide reserves on the low layers keep detailed routing short on this kit
  set_routing_layers -signal $routing_layers -clock $clock_layers
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
  global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_1_grt.congestion.rpt
  estimate_parasitics -global_routing
  arm_parasitics

  # repair on global routes
  global_route -start_incremental
  repair_design -cap_margin $cap_margin -slew_margin $slew_margin
  repair_timing -setup -hold -setup_margin 0.02 -hold_margin $hold_margin -max_buffer_percent 50
  # timing repair can leave drivers over the fanout limit (run 32), which a second design repair mends
  repair_design -cap_margin $cap_margin -slew_margin $slew_margin
  detailed_placement
  global_route -end_incremental
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
  trunk_guides

  # fill ahead of detailed routing, without decaps
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  save_stage 5_1_grt

  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  arm_parasitics
  report_stage 5_1_grt
  exit
}

load_stage 5_1_grt
set_propagated_clock [all_clocks]

# antenna repair may diode any net from here on, the arms too
foreach arm {north south} {
  [[ord::get_db_block] findNet clk_arm_$arm] setDoNotTouch 0
}
set_routing_layers -signal $routing_layers -clock $clock_layers

# detailed route
detailed_route -output_drc $report_dir/5_2_route.drc.rpt -droute_end_iter 64 -verbose 1

# antenna repair on the routed wires, each round followed by an incremental route
set round 0
# the diodes need the room of the fill cells, which go back in afterwards
while {[check_antennas] > 0 && $round < 4} {
  remove_fillers
  repair_antennas -ratio_margin 20
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  detailed_route -output_drc $report_dir/5_2_route.drc.rpt -droute_end_iter 64 -verbose 1
  incr round
}
check_antennas -report_file $report_dir/5_2_route.antenna.rpt
save_stage 5_2_route
