# last electrical repair on the repaired top (common_x8/repair.tcl), with the trunk arms held and guided
set ::env(CORNERS) {slow typ fast}
source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/trunk_guides.tcl
source [file dirname [info script]]/clock_balance.tcl
source [file dirname [info script]]/../common_x8/repair.tcl

# the reroute is global for every net, with the routing stage's reserves, as in the repair stage, where the
# changed nets alone left gcells over their tracks beside the lanes' pins (GRT-0232, DRT-0352)
rename global_route global_route_incremental
proc global_route {args} {
  if {"-end_incremental" ni $args} {
    return [global_route_incremental {*}$args]
  }
  global_route_incremental {*}$args -allow_congestion
  set_routing_layers -signal $::routing_layers -clock $::clock_layers
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
  global_route_incremental -congestion_iterations 50 -congestion_report_file $::report_dir/5_4_eco.congestion.rpt
}

set_arms_held 1
electrical_stage {scan_en test_mode}
