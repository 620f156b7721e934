source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_balance.tcl

load_stage 3_2_place
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock trunk
# the root and tap buffers go to the sites that the floorplan kept free, and the keep-outs that held the
# trunk's TopMetal1 column and Metal5 runs clear of placement and signal routing are lifted for it
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
set trunk_plan [trunk_route]
set clk_net [[$block findBTerm clk] getNet]
set lanes {}
foreach name [lsort -dictionary [lmap inst [insts_of $lane_cell] {$inst getName}]] {
  lappend lanes [$block findInst $name]
}
set sinks {}
foreach iterm [$clk_net getITerms] {
  if {[[$iterm getInst] getMaster] ne [$db findMaster $lane_cell]} {
    lappend sinks $iterm
  }
}
proc site_location {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
set core [$block getCoreArea]
set root_location [site_location {*}[dict get $trunk_plan root]]
set trunk [add_buffer clk_trunk_root $trunk_buffer $root_location $clk_net]
foreach tap [dict get $trunk_plan taps] arm {north south} {
  lassign $tap tap_x channel_y upper lower
  set arm_net [add_buffer clk_arm_$arm $trunk_buffer $root_location $trunk]
  set tap_net [add_buffer clk_tap_$arm $trunk_buffer [site_location $tap_x $channel_y] $arm_net]
  move_loads [list [[$block findInst $upper] findITerm clk] [[$block findInst $lower] findITerm clk]] $tap_net
}
set trunk_nets [list clk_trunk_root clk_arm_north clk_arm_south clk_tap_north clk_tap_south]

# antenna diodes at the taps
# an arm's 2 mm of Metal5 ends on the tap buffer's gate, and a diode that repair adds later would open the
# arm to the global router, so each tap gets its diode now, in its own row just west of the buffer
set diode [$db findMaster sg13g2_antennanp]
foreach arm {north south} {
  set tap [$block findInst clk_tap_${arm}_buffer]
  set cell [odb::dbInst_create $block $diode clk_arm_${arm}_diode]
  [$cell findITerm A] connect [$block findNet clk_arm_$arm]
  lassign [$tap getLocation] tap_x tap_y
  $cell setLocation [expr {$tap_x - [$diode getWidth]}] $tap_y
  $cell setPlacementStatus PLACED
}

# branches of the top
# the tree builder splits a listed net whose sinks lie in groups far apart and gives the split-off group
# no tree (it left 380 east registers so), so the west and east registers, the deal gates and each pair
# of map macros hang on branches of their own, each with a buffer amid its sinks
set top_net [add_buffer clk_top_root sg13g2_buf_8 $root_location $trunk]
# the registers that launch onto the result ports get an early branch of their own
set result_registers [dict create]
foreach cell [get_fanin -to [get_ports res_*] -startpoints_only -only_cells -flat] {
  dict set result_registers [get_full_name $cell] 1
}
if {[dict size $result_registers] == 0} {
  error "no register launches onto the result ports"
}
# and the deal registers, which launch onto the lanes' pix_ inputs, get a late one: the lanes' registers that
# capture from those inputs see the clock after the lanes' mean (clock_balance.tcl)
set deal_registers [dict create]
foreach cell [get_fanin -to [get_pins u_lane*/pix_*] -startpoints_only -only_cells -flat] {
  dict set deal_registers [get_full_name $cell] 1
}
if {[dict size $deal_registers] == 0} {
  error "no register launches onto the lanes' pix_ inputs"
}
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set branch_loads [dict create]
foreach iterm $sinks {
  set master [[[$iterm getInst] getMaster] getName]
  lassign [centre_of [$iterm getBBox]] x y
  if {$master eq $sram_cell} {
    set branch [expr {$y > $core_middle_y ? "map_north" : "map_south"}]
  } elseif {$master eq "sg13g2_slgcp_1"} {
    set branch gates
  } elseif {[dict exists $result_registers [timer_name [$iterm getInst]]]} {
    set branch results
  } elseif {[dict exists $deal_registers [timer_name [$iterm getInst]]]} {
    set branch deal
  } else {
    set branch [expr {$x < $core_middle_x ? "west" : "east"}]
  }
  dict lappend branch_loads $branch $iterm
}

dict for {branch loads} $branch_loads {
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [centre_of [$iterm getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set location [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
  move_loads $loads [add_buffer clk_top_$branch sg13g2_buf_8 $location $top_net]
}
detailed_placement

# trunk rule
# double width and spacing on every layer the trunk uses, with two-cut vias from Via2 to Via4
# the two-cut Via1 overhangs the buffers' Metal1 pins into their rails and neighbours (21 spacing faults and
# shorts at the taps in a trial route), so the pins keep single cuts
create_ndr -name trunk -spacing [concat {Metal2:Metal4 0.42} $trunk_spacing] -width [concat {Metal2:Metal4 0.40} $trunk_width] \
  -via {Via2_DC2B Via2_DC2T Via2_DC2L Via2_DC2R Via3_DC2B Via3_DC2T Via3_DC2L Via3_DC2R
        Via4_DC2B Via4_DC2T Via4_DC2L Via4_DC2R TopVia1EWNS}
foreach name $trunk_nets {
  assign_ndr -ndr trunk -net $name
}

# trees of the top's registers
# gated nets get a tree only when they are listed
set tree_nets [list clk_top_west clk_top_east clk_top_results clk_top_deal clk_top_gates [[[$block findBTerm cfg_clk] getNet] getName] [[[$block findBTerm tck] getNet] getName]]
foreach gate [insts_of sg13g2_slgcp_1] {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
# the tree builder splits the names at spaces itself, so list braces around escaped names must not reach it
set tree_nets [join $tree_nets " "]
clock_tree_synthesis -clk_nets $tree_nets -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 -macro_clustering_size 1
set_propagated_clock [all_clocks]
repair_clock_nets

# the arms take no repeaters, since their double-width Metal5 and TopMetal1 carry the clock in about
# 40 ps, and the routing stage gives them their planned path
foreach arm {north south} {
  set tap_input [[$block findInst clk_tap_${arm}_buffer] findITerm A]
  while 1 {
    set driver ""
    foreach iterm [[$tap_input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[$driver getName] eq "clk_arm_${arm}_buffer"} {
      break
    }
    remove_delay [$driver getName]
  }
  [$block findNet clk_arm_$arm] setDoNotTouch 1
}

# the first buffer of a tree can drive 16 branches, twice the kit's fanout limit, so such a buffer
# gets a twin beside it that takes the half of its loads farther east
# (a twin adds a load to the buffer ahead, so the search repeats)
set split 1
while {$split} {
  set split 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list [lindex [centre_of [$iterm getBBox]] 0] $iterm]
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set twin_net [add_buffer clkbuf_twin_[$output getName] [[$inst getMaster] getName] [$inst getLocation] \
                    [[$inst findITerm A] getNet]]
    move_loads [lmap load [lrange $loads [expr {[llength $loads] / 2}] end] {lindex $load 1}] $twin_net
    incr split
  }
}
detailed_placement
estimate_parasitics -placement
arm_parasitics

# balance
# the lanes' registers see the clock at the tap's arrival plus the lane's own insertion delay; each
# branch, and the taps, get delay cells in front until they reach the latest of them (the result
# branch its lead earlier), and the placement estimates are taken again after each pass
lane_setup
set report [open $report_dir/4_cts.balance.rpt w]
set pass 0
while {$pass < 8} {
  incr pass
  if {![balance_groups [clock_groups] pass$pass $report]} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  arm_parasitics
}
puts $report "spread [format %.3f [expr {[balance_spread [clock_groups]] * 1e9}]] ns"
close $report

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
arm_parasitics

# shift and BIST paths get their hold repair with the test inputs free
unset_case_analysis [get_ports {scan_en test_mode}]
set mode_flop [get_cells -of_objects [get_pins -of_objects [get_nets u_top_mbist.u_mode_sync.stage1] -filter "lib_pin_name == D"]]
unset_case_analysis [get_pins -of_objects $mode_flop -filter "lib_pin_name == Q"]

tighten_lane_setup
relax_lane_scan_paths

# timing repair
# the dv_* inputs are timed from the clk pin and must be held for the whole insertion delay of the balanced
# tree (about 4.3 ns), which takes more delay cells than the default share of the instance count
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -max_buffer_percent 50
detailed_placement
check_placement -verbose
save_stage 4_cts

read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
arm_parasitics
report_stage 4_cts
report_clock_skew > $report_dir/4_cts.skew.rpt
report_clock_latency > $report_dir/4_cts.latency.rpt
