# last repairs on the scan-repaired top, with the routing kept
# the repair stages route every net again after each round, so their last misses move from round to round
# (run 145); here the global router keeps every net's guides but those of the nets that the repairs touch,
# as the four-channel top's last stage does
source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/trunk_guides.tcl
source [file dirname [info script]]/clock_balance.tcl
source [file dirname [info script]]/../common_x8/repair.tcl
source [file dirname [info script]]/antenna.tcl
source [file dirname [info script]]/scan_repair.tcl

set ::clock_tree_built 1
load_stage 5_5_eco
set_propagated_clock [all_clocks]
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
set_routing_layers -signal $routing_layers -clock $clock_layers
unset_case_analysis [get_ports {scan_en test_mode}]
tighten_lane_setup
shift_budgets
# the top's own chain outputs are gated by scan_en like the lanes', so only mode shift times their last
# flip-flops, at 40 ns; with scan_en free the functional period read scan_out[20] at -0.024 ns here
set clk_chain_ends [delete_from_list [get_ports scan_out*] [get_ports {scan_out[21]}]]
set_multicycle_path -setup 3 -to $clk_chain_ends
set_multicycle_path -hold 2 -to $clk_chain_ends
read_extraction 5_6_eco before
report_check_types -max_fanout -violators >> $report_dir/5_6_eco.before.rpt

# repairs
set_arms_held 1
remove_fillers
set before_cells [cell_names]
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.10 -repair_tns 100 -max_buffer_percent 10
place_new_cells $before_cells

# every signal wire goes and the router works from the kept guides
destroy_signal_wires
global_route -end_incremental
route_and_repair_antennas 5_6_eco
diodes_at_gates 5_6_eco final_eco_gate_diode
save_stage 5_6_eco
read_extraction 5_6_eco after
report_check_types -max_fanout -violators >> $report_dir/5_6_eco.after.rpt

# a driver over its fanout limit once the antenna rounds of the stages before had put diodes on its net loses
# those diodes, and the antenna repair after the reroute puts back what the new wire needs (place4867 drove two
# flip-flops and eight diodes in the trial of this stage)
proc clear_fanout_diodes {} {
  set report_file $::report_dir/5_6_eco.fanout.rpt
  report_check_types -max_fanout -violators > $report_file
  set report [open $report_file]
  set pins {}
  foreach line [split [read $report] "\n"] {
    if {[string match *VIOLATED* $line]} {
      if {![regexp {^(\S+)\s+[0-9]+\s+[0-9]+\s+-?[0-9]*\s*\(VIOLATED\)$} $line -> pin_name]} {
        error "final eco: unread line of the fanout report: $line"
      }
      lappend pins $pin_name
    }
  }
  close $report
  set removed 0
  foreach pin_name $pins {
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        lappend diodes [$iterm getInst]
      }
    }
    if {[llength $diodes] == 0} {
      puts "final eco: $pin_name is over its fanout limit without diodes"
    }
    foreach diode $diodes {
      odb::dbInst_destroy $diode
      incr removed
    }
  }
  return $removed
}

# a second pass for what the first left: fanout, and nets over the plan's margins, as in the electrical stage
# (u_lane0/scan_out[0] read 0.06 pF against its 0.06 pF limit in the trial)
remove_fillers
set before_cells [cell_names]
global_route -start_incremental
set fanout_diodes [clear_fanout_diodes]
set margin_buffers [buffer_margin_nets 0.88 0.83 $report_dir/5_6_eco.margin.rpt final_eco_margin_buffer]
puts "final eco: $fanout_diodes diodes taken off nets over their fanout limit, $margin_buffers margin buffers"
if {$fanout_diodes + $margin_buffers > 0} {
  global_connect
  place_new_cells $before_cells
  destroy_signal_wires
  global_route -end_incremental
  route_and_repair_antennas 5_6_eco
  diodes_at_gates 5_6_eco final_eco_gate_diode_2
  save_stage 5_6_eco
  read_extraction 5_6_eco electrical
  report_check_types -max_fanout -violators >> $report_dir/5_6_eco.electrical.rpt
}
