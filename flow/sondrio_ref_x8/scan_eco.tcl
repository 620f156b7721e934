# scan repair on the electrically repaired top, against sign-off's own scan budgets (scan_repair.tcl)
source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/trunk_guides.tcl
source [file dirname [info script]]/clock_balance.tcl
source [file dirname [info script]]/../common_x8/repair.tcl
source [file dirname [info script]]/antenna.tcl
source [file dirname [info script]]/reroute.tcl
source [file dirname [info script]]/scan_repair.tcl

set ::clock_tree_built 1
load_stage 5_4_eco
set_propagated_clock [all_clocks]
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
set_routing_layers -signal $routing_layers
unset_case_analysis [get_ports {scan_en test_mode}]
tighten_lane_setup
shift_budgets
read_extraction 5_5_eco before

# scan paths
remove_fillers
set before_cells [cell_names]
global_route -start_incremental
puts "scan eco: [trim_scan_hold_cells 0.5 0.15 0.5] delay cells taken out"
puts "scan eco: [split_lane_scan_enable sg13g2_buf_8] lane scan enables on their own buffer"
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.12 -repair_tns 100 -max_buffer_percent 50
place_new_cells $before_cells
destroy_signal_wires
global_route -end_incremental
route_and_repair_antennas 5_5_eco
diodes_at_gates 5_5_eco scan_eco_gate_diode
save_stage 5_5_eco
read_extraction 5_5_eco after

# the new wires can break timing and the limits again, as in the electrical stage, but one round only: each
# round routes every net again, and in run 145 a second round took the level from -0.041 / +0.123 ns to
# -0.328 / -0.063 ns with a lane pin over its capacitance limit; the last misses go to the next stage
set round 0
while {![level_is_clean 0] && $round < 1} {
  incr round
  puts "scan eco: repair round $round"
  remove_fillers
  set before_cells [cell_names]
  global_route -start_incremental
  repair_design -slew_margin 30 -cap_margin 20
  repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.12 -repair_tns 100 -max_buffer_percent 50
  place_new_cells $before_cells
  destroy_signal_wires
  global_route -end_incremental
  route_and_repair_antennas 5_5_eco
  diodes_at_gates 5_5_eco scan_eco_gate_diode_$round
  save_stage 5_5_eco
  read_extraction 5_5_eco round$round
}
report_check_types -max_fanout -violators >> $report_dir/5_5_eco.[expr {$round ? "round$round" : "after"}].rpt
