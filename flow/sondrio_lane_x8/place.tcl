source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl

proc mode_sdc {mode} {
  return $::flow_dir/sdc/$::level.$mode.sdc
}

# a mode's constraints replace the last mode's, whose case analysis would otherwise stay
proc read_mode {mode} {
  unset_case_analysis [get_ports {scan_en bist_mode}]
  read_sdc [mode_sdc $mode]
  estimate_parasitics -placement
}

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

# electrical repair
# the test ports and the BIST mode bit are left free, so that their nets are buffered for every mode at once
unset_case_analysis [get_ports {scan_en bist_mode}]
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
buffer_ports
estimate_parasitics -placement
repair_design -cap_margin $cap_margin -slew_margin $slew_margin

# timing repair, each mode under its own constraints
foreach mode $modes {
  read_mode $mode
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 90
}

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 3_2_place

# reports of every mode, the functional mode last and under the stage's own name
foreach mode [lreverse $modes] {
  read_mode $mode
  set stage [expr {$mode eq "func" ? "3_2_place" : "3_2_place.$mode"}]
  report_stage $stage
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $report_dir/3_2_place.worst_ends.rpt
save_picture 3_2_place
