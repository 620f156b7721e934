source [file dirname [info script]]/setup.tcl

# the views leave out the clock port's driving cell, which the top's own tree replaces
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports [delete_from_list [lindex $args end] [get_ports clk]]
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}

read_db $build_dir/3_2_place.odb
read_sdc $::env(SDC_FILE)
set_parasitics
estimate_parasitics -placement

set view_dir $build_dir/views
file mkdir $view_dir
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
} else {
  # the model carries the latency inside the lane, not a source latency
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $::env(CORNERS) -library_name ${level}_$::env(CORNERS) \
    $view_dir/${level}_$::env(CORNERS).lib
}
