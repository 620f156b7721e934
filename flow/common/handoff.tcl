source [file dirname [info script]]/setup.tcl

set handoff_dir $::env(HANDOFF_DIR)
set work_dir $handoff_dir/logs
set step $::env(STEP)

# the timing models leave out the clock ports' driving cells, which the integrator's clock tree replaces
if {$step eq "lib"} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set clock_ports [delete_from_list [all_inputs] [all_inputs -no_clocks]]
    sdc_set_driving_cell {*}[lrange $args 0 end-1] [delete_from_list [lindex $args end] $clock_ports]
  }
}

# a flat netlist keeps the slashes in its units' names, which a SPEF reader takes for the hierarchy divider,
# so such a file names another divider, as sign-off's do
# the header carries the GDS stream's fixed date in place of the write time, so the same layout gives the
# same bytes
proc write_flat_spef {path} {
  write_spef $path
  set file [open $path]
  set text [read $file]
  close $file
  if {[regsub -line {^\*DATE ".*"$} $text {*DATE "04:59:09 Thursday December 24, 2026"} text] != 1} {
    error "$path: no single *DATE line in the SPEF header"
  }
  if {[regexp -line {^\*\d+ \S*[^\\\s]/} [string range $text 0 [string first "*D_NET" $text]]]} {
    set text [regsub {\*DIVIDER /} $text {*DIVIDER |}]
  }
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

read_db $build_dir/$::env(FINAL_STAGE).odb

if {$step eq "views"} {
  # abstract, with antenna areas from the cells behind each pin
  write_abstract_lef -bloat_occupied_layers $work_dir/$level.abstract.lef
  set block [ord::get_db_block]
  set pin_file [open $work_dir/$level.pins w]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      puts $pin_file "[$bterm getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName]"
    }
  }
  close $pin_file
  file copy -force $work_dir/$level.abstract.lef $handoff_dir/$level.lef
  exec python3 $flow_dir/../scripts/lef_antenna.py $handoff_dir/$level.lef $work_dir/$level.pins \
    $platform_dir/lef/sg13g2_stdcell.lef $sram_dir/lef/$sram_cell.lef >@ stdout 2>@ stderr

  # netlists
  write_verilog $handoff_dir/$level.v
  write_verilog -include_pwr_gnd $handoff_dir/$level.pg.v

  # parasitics at the three RC corners of sign-off
  # the kit's extraction rules are nominal only, so the slow and fast corners scale every capacitance
  # by 1.12 and 0.88 as sign-off does; adjust_rc scales the extracted values, not the last scaled ones
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_flat_spef $handoff_dir/${level}_typ.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_flat_spef $handoff_dir/${level}_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_flat_spef $handoff_dir/${level}_fast.spef

} elseif {$step eq "lib"} {
  set corner $::env(CORNERS)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef $handoff_dir/${level}_$corner.spef
  set_propagated_clock [all_clocks]

  # the lane's model keeps the shift paths of its chains, which the top times in mode shift
  if {$level eq "sondrio_lane"} {
    unset_case_analysis [get_ports scan_en]
  }

  # the model carries the latency inside the block, not a source latency
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner -library_name ${level}_$corner $handoff_dir/${level}_$corner.lib

} else {
  set sdc_file [open $::env(SDC_FILE)]
  set text [read $sdc_file]
  close $sdc_file

  # a budget from the mean clock arrival needs sign-off's own procedures, which the integrator lacks,
  # so the clock pin of the register nearest that mean at all three corners is written in
  set calls [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text]
  if {[llength $calls]} {
    foreach corner $corners {
      read_spef -corner $corner $handoff_dir/${level}_$corner.spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    foreach {call clock} $calls {
      lassign [at_mean_arrival $clock] -> name -> pin
      if {$pin eq ""} {
        error "$clock reaches no register through a built tree"
      }
      set words "\[list -clock $name -reference_pin \[get_pins {[get_full_name $pin]}\]\]"
      set text [string map [list $call $words] $text]
    }
    set text [string map [list "source /opt/signoff/sdc.tcl\n" \
      "# budgets count from the clock pin of the register nearest the mean clock arrival of this layout\n"] $text]
  }
  if {[string match */opt/signoff/* $text]} {
    error "$::env(SDC_FILE) still reads sign-off's procedures"
  }
  set sdc_file [open $handoff_dir/$level.$::env(MODE).sdc w]
  puts -nonewline $sdc_file $text
  close $sdc_file
}
