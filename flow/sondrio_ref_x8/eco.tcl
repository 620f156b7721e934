# the released eco.tcl of flow/common with this level's own settings; the released one is stamped into the released
# stages and stays as it is
source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl
# the routing stage's guides for the trunk arms, which the repair stage writes again after each global route
source [file dirname [info script]]/trunk_guides.tcl
source [file dirname [info script]]/../common_x8/repair.tcl
source [file dirname [info script]]/antenna.tcl
# the electrical stage routes every net again and repairs antennas after its reroute, and stops on what it
# leaves, so this stage hands on what its diode passes leave
set antenna_residual_stops 0
source [file dirname [info script]]/reroute.tcl

set ::clock_tree_built 1
load_stage 5_2_route
set_propagated_clock [all_clocks]
tighten_lane_setup
relax_lane_scan_paths
# new buffers drive whole nets here, as in the electrical stage: in run 136 the second round's fanout repair put
# a sg13g2_buf_1 (fanout10616) on the ctl_scale_min[5] broadcast to the four lanes, which its reroute loaded
# with 313 fF at 1.97 ns of slew, and setup fell from -0.916 to -1.352 ns at u_lane3/ctl_scale_min[5]
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
set_routing_layers -signal $routing_layers
# the test inputs are free, so that shift paths get hold repair too
unset_case_analysis [get_ports {scan_en test_mode}]

read_extraction 5_3_eco before

# the clock branches are balanced again on each extraction, ahead of repair
source [file dirname [info script]]/clock_balance.tcl
set_arms_held 1
file delete $report_dir/5_3_eco.balance.rpt

# a level that meets timing and the electrical limits on its extracted parasitics is kept as routed;
# otherwise it is repaired, placed and routed again, and a second round takes what the new wires broke
set block [ord::get_db_block]
set round 0
while {!([level_is_clean 0] && [branches_balanced]) && $round < 2} {
  incr round
  puts "eco: repair round $round"
  remove_fillers
  set before [net_signatures]
  set before_cells [cell_names]
  global_route -start_incremental
  puts "eco: [balance_clock_branches round$round] clock delay cells changed"
  repair_design -slew_margin 30 -cap_margin 20
  repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.12 -repair_tns 100 -max_buffer_percent 50
  place_new_cells $before_cells

  set touched 0
  dict for {name pins} [net_signatures] {
    if {!([dict exists $before $name] && [dict get $before $name] eq $pins)} {
      incr touched
    }
  }
  puts "eco: $touched nets with new pins"
  destroy_signal_wires
  global_route -end_incremental
  route_and_repair_antennas 5_3_eco
  diodes_at_gates 5_3_eco eco_gate_diode_$round

  # extraction drops the router's patches from the session, so the database is written first
  save_stage 5_3_eco
  read_extraction 5_3_eco round$round
}

set report [open $report_dir/5_3_eco.balance.rpt a]
puts $report "after round $round: spread [format %.3f [expr {[balance_spread [clock_groups]] * 1e9}]] ns"
dict for {group arrival} [group_arrivals [clock_groups]] {
  puts $report [format "  %-10s %.3f ns" $group [expr {$arrival * 1e9}]]
}
close $report

# a level kept as routed is the routed database itself, since this session's extraction dropped its patches
if {$round == 0} {
  file copy -force $build_dir/5_2_route.odb $build_dir/5_3_eco.odb
}
