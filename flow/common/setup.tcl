set flow_dir [file normalize [file dirname [info script]]/..]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell RM_IHPSG13_2P_512x32_c2_bm_bist
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

# libraries
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_cell.lef
foreach lef [expr {[info exists ::env(EXTRA_LEF)] ? $::env(EXTRA_LEF) : {}}] {
  read_lef $lef
}

set corner_libs [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib] \
  typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $sram_dir/lib/${sram_cell}_typ_1p20V_25C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $sram_dir/lib/${sram_cell}_fast_1p32V_m55C.lib]]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  if {[info exists ::env(EXTRA_LIB_$corner)] && $::env(EXTRA_LIB_$corner) ne ""} {
    read_liberty -corner $corner $::env(EXTRA_LIB_$corner)
  }
}

# cells kept out of synthesis and repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

proc set_parasitics {} {
  source $::platform_dir/setRC.tcl

  # the platform leaves TopMetal1 out; scaled from its sheet values like Metal5
  set_layer_rc -layer TopMetal1 -resistance 1.7E-05 -capacitance 1.11E-04
}

proc make_level_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc load_stage {stage} {
  read_db $::build_dir/$stage.odb
  read_sdc $::env(SDC_FILE)
  set_parasitics
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
}

proc insts_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc pins_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# an unconstrained endpoint stops the flow, except the scan outputs, which have no path until the chains are stitched
proc check_constraints {stage} {
  set report $::report_dir/$stage.check_setup.rpt
  check_setup -verbose > $report
  set file [open $report]
  set listing {}
  set failures {}
  foreach line [split [read $file] \n] {
    if {[regexp {^Warning: There are \d+ (.*)\.$} $line -> listing]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[regexp {unconstrained endpoints|unclocked} $listing] && ![string match scan_out* $name]} {
      lappend failures $name
    }
  }
  close $file
  if {[llength $failures]} {
    error "[llength $failures] unconstrained or unclocked endpoints, see $report"
  }
}

proc report_stage {stage} {
  set prefix $::report_dir/$stage
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $prefix.paths.rpt
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format end > $prefix.ends.rpt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $prefix.hold.rpt
  report_worst_slack -max -digits 3 > $prefix.summary.rpt
  report_tns -digits 3 >> $prefix.summary.rpt
  report_worst_slack -min -digits 3 >> $prefix.summary.rpt
  report_design_area >> $prefix.summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
  check_setup -verbose > $prefix.check_setup.rpt
  puts [exec cat $prefix.summary.rpt]
}

# the grid hides the cells, so it is taken out of the session's copy first
proc save_picture {stage} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
    }
  }
  save_image -resolution [expr {[lindex [ord::get_die_area] 2] / 2000.0}] $::report_dir/$stage.png
}
