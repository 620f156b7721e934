# the released views.tcl of flow/common, with the extraction scaled as sign-off scales it for each corner;
# the released one is stamped into the released views and stays as it is
source [file dirname [info script]]/../common/setup.tcl

# the views leave out the clock port's driving cell, which the top's own tree replaces
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports [delete_from_list [lindex $args end] [get_ports clk]]
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}

read_db $build_dir/$::env(VIEW_STAGE).odb
set ::clock_tree_built [expr {$::env(VIEW_STAGE) ne "3_2_place"}]
read_sdc $::env(SDC_FILE)
set_parasitics
if {$::env(VIEW_STAGE) eq "6_final"} {
  # sign-off and flat timing take the rules' capacitance 1.12 times at the slow corner and 0.88 times at the
  # fast one; views from the nominal extraction let the top pass sign-off and miss flat timing by 0.127 ns
  # into the lanes (run 88)
  foreach corner $corners {
    set scaled $build_dir/views/6_final.$::env(VIEW).$corner.spef
    file mkdir $build_dir/views
    exec python3 $flow_dir/../scripts/scale_spef.py $build_dir/6_final.spef $scaled \
      [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    read_spef -corner $corner $scaled
  }
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set view_dir $build_dir/views
file mkdir $view_dir
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef

  # antenna areas of the ports, which the abstract leaves out; the clock port counts too, as in
  # the hand-off LEF, and only the supply nets are left out
  set connections [open $view_dir/port_pins.txt w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      puts $connections "[$bterm getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
    }
  }
  close $connections
  exec python3 $flow_dir/../scripts/lef_antenna.py $view_dir/$level.lef $view_dir/port_pins.txt \
    $platform_dir/lef/sg13g2_stdcell.lef $sram_dir/lef/$sram_cell.lef
} else {
  # the model keeps the shift paths of the chains, which the top times in mode shift
  unset_case_analysis [get_ports scan_en]

  # the model carries the latency inside the lane, not a source latency
  set_clock_latency -source 0 [all_clocks]
  # the model is written before the clock is measured, since the arrival procedures change the timer's state
  # and with them the model (3.537 against 3.442 ns of clock-to-output at bist_done, slow corner)
  write_timing_model -scene $::env(CORNERS) -library_name ${level}_$::env(CORNERS) \
    $view_dir/${level}_$::env(CORNERS).lib

  # the top balances its own tree to the mean insertion delay of the lane's registers
  set file [open $view_dir/${level}_$::env(CORNERS).insertion w]
  puts $file [format %.4f [mean_clock_arrival clk]]
  close $file

  # clock slew at the registers' clock pins, one corner a session, against the tree's limit with its margin;
  # sign-off judges it at the typical corner, where run 85 read 167.6 ps on a register left on a branch net
  set clock_slew_limit 0.135
  set worst 0
  set worst_pin ""
  set over 0
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    if {![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend clock_pins $pin
    }
  }
  foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $clock_slew_limit} {
      incr over
    }
  }
  set file [open $view_dir/${level}_$::env(CORNERS).clock_slew w]
  puts $file [format "clock slew %s: worst %.1f ps at %s, %d of %d clock pins over %.1f ps" $::env(CORNERS) \
                [expr {$worst * 1e3}] $worst_pin $over [llength $clock_pins] [expr {$clock_slew_limit * 1e3}]]
  close $file
}
