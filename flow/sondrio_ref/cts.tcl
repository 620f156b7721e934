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
# the root sits at the clk pin, one arm runs north and one south along the west strip to the channels
# between lanes 0 and 1 and between lanes 2 and 3, then east to a tap under each pair's clock pins;
# the lanes mirror in pairs, so both arms have the same length and the same load
set clk_net [[$block findBTerm clk] getNet]
set lanes {}
foreach name [lsort -dictionary [lmap inst [insts_of $lane_cell] {$inst getName}]] {
  lappend lanes [$block findInst $name]
}
set lane_pins [lmap lane $lanes {$lane findITerm clk}]
set sinks {}
foreach iterm [$clk_net getITerms] {
  if {[[$iterm getInst] getMaster] ne [$db findMaster $lane_cell]} {
    lappend sinks $iterm
  }
}
lassign [centre_of [[$block findBTerm clk] getBBox]] pin_x pin_y
set core [$block getCoreArea]
set root_location [list [expr {[$core xMin] + int(10 * $dbu)}] $pin_y]
set trunk [add_buffer clk_trunk_root sg13g2_buf_16 $root_location $clk_net]
foreach lane_pins_of_tap [list [lrange $lane_pins 0 1] [lrange $lane_pins 2 3]] arm {north south} {
  lassign [centre_of [[lindex $lane_pins_of_tap 0] getBBox]] first_x first_y
  lassign [centre_of [[lindex $lane_pins_of_tap 1] getBBox]] second_x second_y
  set tap_location [list $first_x [expr {($first_y + $second_y) / 2}]]
  set arm_net [add_buffer clk_arm_$arm sg13g2_buf_16 $root_location $trunk]
  set tap_net [add_buffer clk_tap_$arm sg13g2_buf_16 $tap_location $arm_net]
  move_loads $lane_pins_of_tap $tap_net
}
set trunk_nets [list clk_trunk_root clk_arm_north clk_arm_south clk_tap_north clk_tap_south]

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
# the trunk carries the lanes' clock current, so it is drawn at double width and spacing
create_ndr -name trunk -spacing {Metal2:Metal5 0.42 TopMetal1 3.28} -width {Metal2:Metal5 0.40 TopMetal1 3.28}
foreach name $trunk_nets {
  assign_ndr -ndr trunk -net $name
}

# trees of the top's registers
# gated nets get a tree only when they are listed
set tree_nets [list clk_top_west clk_top_east clk_top_results clk_top_gates [[[$block findBTerm cfg_clk] getNet] getName] [[[$block findBTerm tck] getNet] getName]]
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
}
puts $report "spread [format %.3f [expr {[balance_spread [clock_groups]] * 1e9}]] ns"
close $report

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# shift and BIST paths get their hold repair with the test inputs free
unset_case_analysis [get_ports {scan_en test_mode}]
set mode_flop [get_cells -of_objects [get_pins -of_objects [get_nets u_top_mbist.u_mode_sync.stage1] -filter "lib_pin_name == D"]]
unset_case_analysis [get_pins -of_objects $mode_flop -filter "lib_pin_name == Q"]

# timing repair
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.06 -repair_tns 100
detailed_placement
check_placement -verbose
save_stage 4_cts

read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_cts
report_clock_skew > $report_dir/4_cts.skew.rpt
report_clock_latency > $report_dir/4_cts.latency.rpt
