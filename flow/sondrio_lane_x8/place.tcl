source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl

# each mode's file lies beside the functional one that the flow is given, under the same name
proc mode_sdc {mode} {
  return [regsub {\.func\.sdc$} $::env(SDC_FILE) .$mode.sdc]
}

# a mode's constraints replace the last mode's, whose case analysis would otherwise stay
proc read_mode {mode} {
  unset_case_analysis [get_ports {scan_en bist_mode}]
  read_sdc [mode_sdc $mode]
  estimate_parasitics -placement
}

# tile-buffer capture flops at the macro pins
# the plan captures each macro read in a flop at the macro's pins; left to the placer, the port-A flops,
# whose only loads are the BIST comparators, moved up to 620 um away and took two wire buffers ahead of
# them (+0.468 ns at placement, run 76), so each flop is set on a legal site under its pin before
# global placement and held there while the rest is placed around it
# port-B flops take the first row under the macro halo, port-A flops the row below it
proc anchor_captures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core_left [[$block getCoreArea] xMin]
  set rows [lmap row [$block getRows] {list [[$row getBBox] yMin] [[$row getBBox] yMax] [[$row getBBox] xMin] \
                                         [[$row getBBox] xMax] [$row getOrient]}]
  set anchored {}
  set placements [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^u_tile_buffer/([ab])_capture} [$inst getName] -> port] || ![$inst isCore]} {
      continue
    }
    set net [[$inst findITerm D] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::sram_cell} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "capture flop [$inst getName] is not driven by a macro pin"
    }
    set macro [$driver getInst]
    set pin [$driver getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set limit [expr {[[$macro getBBox] yMin] - round($::macro_halo * $dbu)}]
    # the rows under this macro whose top clears the halo, highest first
    set under {}
    foreach row $rows {
      lassign $row y_min y_max x_min x_max orient
      if {$y_max <= $limit && $x_min <= $pin_x && $pin_x <= $x_max} {
        lappend under $row
      }
    }
    set under [lsort -integer -decreasing -index 0 $under]
    set row [lindex $under [expr {$port eq "b" ? 0 : 1}]]
    if {$row eq ""} {
      error "no row under [$macro getName] for [$inst getName]"
    }
    dict lappend placements [list [$macro getName] $port] [list $pin_x $inst $row]
  }
  # each row's flops in pin order, each at its pin or just east of its western neighbour
  dict for {key flops} $placements {
    set next_free 0
    foreach flop [lsort -integer -index 0 $flops] {
      lassign $flop pin_x inst row
      lassign $row y_min y_max x_min x_max orient
      set width [[$inst getMaster] getWidth]
      set x [expr {$core_left + round(double($pin_x - $width / 2 - $core_left) / $site_width) * $site_width}]
      set x [expr {max($x, $next_free, $x_min)}]
      if {$x + $width > $x_max} {
        error "capture flops under [lindex $key 0] overrun their row"
      }
      $inst setOrient $orient
      $inst setLocation $x $y_min
      $inst setPlacementStatus LOCKED
      set next_free [expr {$x + $width}]
      lappend anchored $inst
    }
  }
  puts "anchored [llength $anchored] capture flops at their macro pins"
  return $anchored
}

if {$::env(PLACE_STEP) eq "global"} {
  load_stage 2_2_pdn
  set_dont_use $dont_use_cells
  set_routing_layers -signal $routing_layers
  set_global_routing_layer_adjustment $routing_layers 0.3
  set anchored [anchor_captures]

  # pins follow the logic
  global_placement -skip_io -density $place_density
  constrain_pins
  place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.84

  global_placement -density $place_density -timing_driven -routability_driven

  # the anchored flops may shift by a site or two in legalisation like any other cell
  foreach inst $anchored {
    $inst setPlacementStatus PLACED
  }

  # scan chains by placement
  source $flow_dir/common/scan.tcl
  stitch_scan_chains $scan_chains $scan_excluded $report_dir/3_1_gpl.chains.rpt
  save_stage 3_1_gpl

  check_constraints 3_1_gpl
  exit
}

load_stage 3_1_gpl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
set_global_routing_layer_adjustment $routing_layers 0.3

# electrical repair
# the test ports and the BIST mode bit are left free, so that their nets are buffered for every mode at once
unset_case_analysis [get_ports {scan_en bist_mode}]
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
buffer_ports
estimate_parasitics -placement
repair_design -cap_margin $cap_margin -slew_margin $slew_margin

# timing repair, each mode under its own constraints
foreach mode $modes {
  read_mode $mode
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 90
}

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 3_2_place

# reports of every mode, the functional mode last and under the stage's own name
foreach mode [lreverse $modes] {
  read_mode $mode
  set stage [expr {$mode eq "func" ? "3_2_place" : "3_2_place.$mode"}]
  report_stage $stage
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $report_dir/3_2_place.worst_ends.rpt
save_picture 3_2_place
