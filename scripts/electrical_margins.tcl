# usage: FLAT_TOP=sondrio_lane FLAT_TOP_NETLIST=final.v FLAT_TOP_SPEF=corner.spef FLAT_SDC=func.sdc
#        FLAT_LIBERTY="cells.lib sram.lib" ELECTRICAL_SLEW=slew.rpt ELECTRICAL_CAPACITANCE=capacitance.rpt
#        ELECTRICAL_PINS=pins.tsv [ELECTRICAL_BLOCKS=sondrio_lane]
#        sta -no_init -threads 1 -exit scripts/electrical_margins.tcl
# or, flat, with the block variables of flat_timing.tcl as well

if {[info exists ::env(FLAT_BLOCK_NETLISTS)] && $::env(FLAT_BLOCK_NETLISTS) ne ""} {
  set ::flat_read_only 1
  source [file join [file dirname [info script]] flat_timing.tcl]
} else {
  foreach liberty $::env(FLAT_LIBERTY) {
    read_liberty $liberty
  }
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design $::env(FLAT_TOP)
  read_spef $::env(FLAT_TOP_SPEF)

  # the SDC is read after the tree, as sign-off reads it, so that port budgets count from the mean arrival
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
}
report_units

# limit checks
# without -violators and with a count above the pin count, every pin that has a limit is listed, worst slack first
set count 100000000
report_check_types -max_slew -max_count $count -no_line_splits -digits 6 > $::env(ELECTRICAL_SLEW)
report_check_types -max_capacitance -max_count $count -no_line_splits -digits 6 > $::env(ELECTRICAL_CAPACITANCE)

# drivers whose nets have no parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match "Found *" $name]} {
    dict set unannotated $name 1
  }
}

# every pin, for those that no limit covers
set blocks [expr {[info exists ::env(ELECTRICAL_BLOCKS)] ? $::env(ELECTRICAL_BLOCKS) : ""}]
set scene [sta::cmd_scene]
set facts [open $::env(ELECTRICAL_PINS) w]
puts $facts "pin\trole\tclock\tconstant\tblock\tloaded\tannotated\tslew_ns\tload_pf"
set pins [get_pins -hierarchical *]
foreach port [get_ports *] {
  lappend pins [sta::get_port_pin $port]
}
foreach pin $pins {
  if {[$pin is_hierarchical] || [sta::pin_direction $pin] eq "internal"} {
    continue
  }
  set name [get_full_name $pin]
  set block 0
  if {![$pin is_top_level_port]} {
    set block [expr {[get_property [$pin instance] ref_name] in $blocks}]
  }
  set loaded 0
  set load -
  if {[$pin is_driver]} {
    set role driver
    if {[$pin is_top_level_port]} {
      set net [get_nets -quiet $name]
    } else {
      set net [$pin net]
    }
    if {$net ni {"" NULL}} {
      # across the hierarchy, so that a block's output driver sees the loads at the top
      set connected [$net connected_pin_iterator]
      while {[$connected has_next]} {
        if {[[$connected next] is_load]} {
          set loaded 1
        }
      }
      $connected finish
      set load [format %.6f [sta::capacitance_sta_ui [$net capacitance $scene max]]]
    }
  } else {
    set role load
  }
  set constant [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
  set annotated [expr {![dict exists $unannotated $name]}]
  set slew [format %.6f [get_property $pin slew_max]]
  puts $facts [join [list $name $role [sta::is_clock $pin] $constant $block $loaded $annotated $slew $load] "\t"]
}
close $facts
puts "pins [llength $pins]"
puts "electrical margins done"
