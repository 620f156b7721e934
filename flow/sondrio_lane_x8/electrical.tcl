# last electrical repair on the repaired lane, on the scaled extraction, with a buffer beside each weak driver
# of a long wire on the slowest paths
# the repair stage's last round is rerouted and extracted but never repaired again: in run 91 its fanout repair
# put a buf_1 (fanout21093) on 650 um of BIST address wire to two macros, judged without wire, and sign-off
# read 1.38 ns of slew at both macro pins against 0.595 ns
set ::env(CORNERS) {slow typ fast}
source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl

set ::clock_tree_built 1
load_stage 5_3_eco
set_propagated_clock [all_clocks]
# new buffers drive whole nets here, so none is the weakest size
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
set_routing_layers -signal $routing_layers
unset_case_analysis [get_ports {scan_en bist_mode}]

proc read_extraction {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/5_4_eco.$name.spef
  foreach corner $::corners {
    set scaled $::build_dir/5_4_eco.$name.$corner.spef
    exec python3 $::flow_dir/../scripts/scale_spef.py $::build_dir/5_4_eco.$name.spef $scaled \
      [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    read_spef -corner $corner $scaled
  }
  report_worst_slack -max -digits 3 > $::report_dir/5_4_eco.$name.rpt
  report_worst_slack -min -digits 3 >> $::report_dir/5_4_eco.$name.rpt
  report_check_types -max_slew -max_capacitance -violators >> $::report_dir/5_4_eco.$name.rpt
}

proc violation_count {command} {
  if {[catch {$command} count]} {
    return 1
  }
  return $count
}

proc electrical_violations {} {
  return [expr {[violation_count sta::max_slew_violation_count] + [violation_count sta::max_capacitance_violation_count]}]
}

# a buffer beside each weak driver of a long wire on a path within the given slack, as in the repair stage
proc buffer_weak_drivers {margin min_slew buffer_cell tag} {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set ref [get_property [get_cells -of_objects $pin] ref_name]
      if {![string match *_1 $ref] || [regexp {^sg13g2_(buf|inv|s?df|dl|sdl|slgcp|lgcp)} $ref]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew >= $min_slew} {
        dict set drivers [get_full_name $pin] [list $pin $ref $slew]
      }
    }
  }
  set count 0
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  dict for {name driver} $drivers {
    lassign $driver pin ref slew
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] \
      -location [list [expr {$x / $microns}] [expr {$y / $microns}]] -buffer_name ${tag}_[incr count]
    puts "eco: driver buffer ${tag}_$count at $name ($ref, [format %.3f $slew] ns)"
  }
  return $count
}

read_extraction before
set violations [electrical_violations]
puts "electrical: $violations slew and capacitance violations on the repaired lane"

# design repair, and a buffer beside the weak drivers of long wires on every path within 0.3 ns of failing,
# so that the reroute's changes of a few tens of ps leave setup met; after run 93's reroute a ring path
# behind an a22oi_1 on 106 fF and an xnor2_1 on 86 fF read -0.058 ns
set block [ord::get_db_block]
remove_fillers
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] 1
}
global_route -start_incremental
# the drivers are found on the extraction, before design repair changes nets that the timer then reads
# without wire (in run 94 the ring path of run 93 looked fast enough after design repair and was left)
set drivers [buffer_weak_drivers 0.3 0.5 sg13g2_buf_4 electrical_driver_buffer]
puts "electrical: $drivers weak drivers buffered"
repair_design -slew_margin 30 -cap_margin 20

set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

# every signal wire goes and the router works from the kept guides, as in the repair stage (DRT-1010)
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
detailed_route -output_drc $report_dir/5_4_eco.drc.rpt -droute_end_iter 64 -verbose 1

set antenna_round 0
while {[check_antennas] > 0 && $antenna_round < 4} {
  remove_fillers
  repair_antennas -ratio_margin 20
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  detailed_route -output_drc $report_dir/5_4_eco.drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_round
}
check_antennas -report_file $report_dir/5_4_eco.antenna.rpt

save_stage 5_4_eco
read_extraction after
puts "electrical: [electrical_violations] slew and capacitance violations after the repair"
