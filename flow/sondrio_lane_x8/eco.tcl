# the released eco.tcl of flow/common with this level's own settings; the released one is stamped into the released
# stages and stays as it is
# sign-off judges clock slew at the typical corner, so this stage loads it beside the slow and fast corners
set ::env(CORNERS) {slow typ fast}
source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common_x8/repair.tcl

# the constraints are read after the extraction, since the input delays count from the register nearest the
# mean clock arrival, which the constraints pick as they are read; picked before the extraction, that register
# arrived at 1.174 ns at the fast corner instead of 1.062 ns, and the stage read +0.105 ns of hold at the pix_
# inputs where a session that reads the extraction first reads -0.007 ns
set ::clock_tree_built 1
read_db $build_dir/5_2_route.odb
set_parasitics
read_extraction 5_3_eco extraction
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
# the test inputs are free, so that shift paths get hold repair too
unset_case_analysis [get_ports {scan_en bist_mode}]
relax_scan_enable
report_worst_slack -max -digits 3 > $report_dir/5_3_eco.before.rpt
report_worst_slack -min -digits 3 >> $report_dir/5_3_eco.before.rpt
report_check_types -max_slew -max_capacitance -violators >> $report_dir/5_3_eco.before.rpt

# a level that meets timing, with the planned setup margin of 0.05 ns on the scaled extraction, and the
# electrical limits is kept as routed; otherwise it is repaired, placed and routed again, and a second round
# takes what the new wires broke
set block [ord::get_db_block]
set round 0
while {![level_is_clean 0.05] && $round < 2} {
  incr round
  puts "eco: repair round $round"
  remove_fillers
  set before [net_signatures]
  set before_cells [cell_names]
  global_route -start_incremental
  strengthen_reset_buffers rst_n
  repair_design -slew_margin 30 -cap_margin 20
  buffer_weak_drivers 0.05 0.5 sg13g2_buf_4 eco_driver_buffer_$round
  repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.12 -repair_tns 100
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

# a level kept as routed is the routed database itself, since this session's extraction dropped its patches
if {$round == 0} {
  file copy -force $build_dir/5_2_route.odb $build_dir/5_3_eco.odb
}
