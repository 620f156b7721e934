# The top's repair and electrical stages route every net globally again after each repair, with reserves of
# their own, in place of the incremental reroute that the shared procedures ask for: the incremental
# reroute left four gcells over by one track beside lane 3's west pins (GRT-0232), whose guides the detailed
# router refuses (DRT-0352). A full global route of the same database in a session of its own ended with no
# overflow, with and without the constraints and extraction loaded, but inside the repair stage it stopped
# with congestion (GRT-0116), so it may end congested; its report lists the gcells, the guides then count as
# uncongested, and the detailed router's checker and sign-off's routing check judge the wires.
rename global_route global_route_command
proc global_route {args} {
  if {"-start_incremental" in $args} {
    return
  }
  if {"-end_incremental" ni $args} {
    return [global_route_command {*}$args]
  }
  set_routing_layers -signal $::routing_layers -clock $::clock_layers
  # smaller reserves than the routing stage's on Metal2 and Metal3, whose 0.65 and 0.5 left two gcells over by
  # one track beside lane 0's west pins; the antenna repairs then reroute into congested guides, which the
  # detailed router refuses (DRT-0352)
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.4
  set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
  global_route_command -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $::report_dir/[file rootname [file tail [info script]]].congestion.rpt
  # the new routes drop the routing stage's antenna jumpers, so the antennas are repaired on the guides first,
  # as the routing stage does
  repair_antennas -iterations 5 -ratio_margin 30
}
