# a clock buffer beside each register clock pin over 95% of sign-off's clock slew bar (150 ps at the typical
# corner), on the top's last repaired database, in a session of the typical corner alone
# a register at the far end of a long leaf net, such as the 0.267 pF net of u_scale_map.captured[47] after
# an earlier last stage (183.7 ps), reads over the bar while the tree keeps every other pin well under it
source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/trunk_guides.tcl
source [file dirname [info script]]/clock_balance.tcl
source [file dirname [info script]]/../common_x8/repair.tcl
source [file dirname [info script]]/antenna.tcl

set ::clock_tree_built 1
load_stage 5_6_eco
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_layers
read_extraction 5_7_eco before

set slew_limit 0.150
set slew_share 0.95
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set over {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > $slew_share * $slew_limit} {
    lappend over $pin
  }
}
puts "clock eco: [llength $over] register clock pins over [expr {$slew_share * $slew_limit * 1000}] ps"
# with none over, the stage's database is the last stage's; the script runs at the top level, where return
# is refused, so the session ends here
if {[llength $over] == 0} {
  file copy -force $build_dir/5_6_eco.odb $build_dir/5_7_eco.odb
  # the copy keeps the last stage's date, older than this stage's stamp
  file mtime $build_dir/5_7_eco.odb [clock seconds]
  exit
}

set_arms_held 1
remove_fillers
set before_cells [cell_names]
global_route -start_incremental
set touched {}
foreach pin $over {
  lappend touched [[sta::sta_to_db_pin $pin] getNet]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  puts "clock eco: [get_full_name $pin] at [format %.1f [expr {[get_property $pin slew_max] * 1000}]] ps"
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_slew_buffer
  lappend touched [[sta::sta_to_db_pin $pin] getNet]
}
place_new_cells $before_cells

# every signal wire goes and the router works from the kept guides, as in the last stage, since an
# incremental detailed route that keeps the other wires can stop on wires read back from the database
# (DRT-1010); and repair_antennas can stop on signal 11 in setDiodeLoc on the nets that the reroute leaves
# over the rules, so those gates get their diodes beside them from the antenna report alone
destroy_signal_wires
global_route -end_incremental
guide_trunk
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
detailed_route -output_drc $report_dir/5_7_eco.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/5_7_eco.antenna.rpt
diodes_at_gates 5_7_eco clock_eco_gate_diode
save_stage 5_7_eco
read_extraction 5_7_eco after
set worst 0
foreach pin [get_pins -hierarchical */CLK] {
  set worst [expr {max($worst, [get_property $pin slew_max])}]
}
puts "clock eco: worst register clock slew [format %.1f [expr {$worst * 1000}]] ps after the reroute"
