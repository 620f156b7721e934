# the released views.tcl of flow/common, with the extraction scaled as sign-off scales it for each corner;
# the released one is stamped into the released views and stays as it is
source [file dirname [info script]]/../common/setup.tcl

source [file dirname [info script]]/budget.tcl

# the views take the budget's transitions at the pins in place of the constraints' drivers, whose own delay
# a timing model would count into every arc that starts at an input (25 ps at the clock in an earlier build)
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

# the hand-off writes its views in a folder of its own
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
file mkdir $view_dir

read_db $build_dir/$::env(VIEW_STAGE).odb
set ::clock_tree_built [expr {$::env(VIEW_STAGE) ne "3_2_place"}]
read_sdc $::env(SDC_FILE)
set view_corner [lindex $corners 0]
set_input_transition -max [dict get $boundary_input_transition $view_corner] [all_inputs -no_clocks]
set_input_transition -min [dict get $boundary_min_input_transition $view_corner] [all_inputs -no_clocks]
set_load 0 [all_inputs -no_clocks]
set_input_transition [dict get $boundary_clock_transition $view_corner] [get_ports clk]
set_parasitics
if {$::env(VIEW_STAGE) eq "6_final"} {
  # sign-off and flat timing take the rules' capacitance 1.12 times at the slow corner and 0.88 times at the
  # fast one; views from the nominal extraction let the top pass sign-off and miss flat timing by 0.127 ns
  # into the lanes (run 88)
  foreach corner $corners {
    set scaled $view_dir/6_final.$::env(VIEW).$corner.spef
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
  # and the paths through the BIST multiplexers, which the top times in mode mbist: held at 0, bist_mode
  # would hide the memory-test path behind bist_start (about 0.42 ns at the slow corner) from the model,
  # and the top would be placed and repaired against a start pin that looks faster than flat timing reads
  unset_case_analysis [get_ports bist_mode]

  # the model carries the latency inside the lane, not a source latency
  set_clock_latency -source 0 [all_clocks]
  # the model is written before the clock is measured, since the arrival procedures change the timer's state
  # and with them the model (3.537 against 3.442 ns of clock-to-output at bist_done, slow corner)
  write_timing_model -scene $::env(CORNERS) -library_name ${level}_$::env(CORNERS) \
    $view_dir/${level}_$::env(CORNERS).model.lib
  exec python3 $flow_dir/../scripts/lane_view_limits.py $view_dir/${level}_$::env(CORNERS).model.lib \
    $view_dir/${level}_$::env(CORNERS).lib --clock-pins clk \
    --input-transition [dict get $boundary_input_transition $view_corner] \
    --clock-transition [dict get $boundary_clock_transition $view_corner] \
    --output-load $boundary_output_load >@ stdout 2>@ stderr

  # the top balances its own tree to the mean insertion delay of the lane's registers
  set file [open $view_dir/${level}_$::env(CORNERS).insertion w]
  puts $file [format %.4f [mean_clock_arrival clk]]
  close $file

  # and launches onto the pix_ inputs at the mean arrival of the registers that capture from them; the
  # result registers are given for the record (mean, earliest, latest and count)
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set file [open $view_dir/${level}_$::env(CORNERS).port_insertion w]
  foreach {group cells} [list inputs [get_fanout -from [get_ports pix_*] -endpoints_only -only_cells -flat] \
                           results [get_fanin -to [get_ports out_*] -startpoints_only -only_cells -flat]] {
    set names [dict create]
    foreach cell $cells {
      dict set names [get_full_name $cell] 1
    }
    set arrivals {}
    dict for {pin corner_times} $latencies {
      if {[dict exists $names [get_full_name [$pin instance]]]} {
        lappend arrivals [lindex [dict values $corner_times] 0]
      }
    }
    if {[llength $arrivals] == 0} {
      error "no register behind the $group ports"
    }
    puts $file [format "%s %.4f %.4f %.4f %d" $group \
                  [expr {[sta::time_sta_ui [tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}] \
                  [sta::time_sta_ui [tcl::mathfunc::min {*}$arrivals]] [sta::time_sta_ui [tcl::mathfunc::max {*}$arrivals]] \
                  [llength $arrivals]]
  }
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
