source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common_x8/repair.tcl

set ::clock_tree_built 1

if {$::env(ROUTE_STEP) eq "global"} {
  load_stage 4_cts
  set_propagated_clock [all_clocks]
  set_dont_use $dont_use_cells
  unset_case_analysis [get_ports {scan_en bist_mode}]
  relax_scan_enable

  # antenna diodes at the inputs
  # the top sees only the lane's abstract, which has no antenna data, so each input net gets a diode beside its pin
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set cell [odb::dbInst_create $block $diode input_diode_[$net getId]]
    [$cell findITerm A] connect $net
    set box [$bterm getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
  }
  global_connect
  detailed_placement

  # global route
  # wide reserves on the low layers keep detailed routing short on this kit
  set_routing_layers -signal $routing_layers
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_1_grt.congestion.rpt
  estimate_parasitics -global_routing

  # repair on global routes
  global_route -start_incremental
  repair_design -cap_margin $cap_margin -slew_margin $slew_margin
  repair_timing -setup -hold -setup_margin 0.02 -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose

  # fill ahead of detailed routing, without decaps
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  save_stage 5_1_grt

  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  report_stage 5_1_grt
  exit
}

load_stage 5_1_grt
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers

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
