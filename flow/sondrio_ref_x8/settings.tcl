set lane_cell sondrio_lane

# outline
# the core is sized for 53% flat in the final layout, twice as wide as tall, and the rows that the lane
# stack leaves free are shared between its north and south sides
set planned_utilization 0.53
set aspect_ratio 2.0
# placed cell area of one lane and of the top's own cells, scan, tie and repair cells included, and their
# growth from placement to the final layout, read off the routed layouts of the current RTL: the lane's
# cells grow from 865,616 to 948,178 um2, the top's from 158,548 to 226,452 with the tree, hold and
# antenna repair; sized on placed areas alone, the core would end over the 53.5% flat band
set lane_cell_area 865616
set top_cell_area 158548
set lane_area_growth 1.0954
set top_area_growth 1.4283
set row_height 3.78
# the core ring is 20 um a side, so the margin grows from eight rows to thirteen
set core_margin 49.14
set west_strip 275.6
# ten rows: the lanes' halos leave four rows in each channel, with grid straps of their own and room for the
# trunk's tap buffers (eight rows left two rows whose ground rail reached no strap)
set channel_height 37.8
# the rows left north and south of the lane stack; under the 10 um halo they carry no cells, only the
# bridges from the ring to the outer lanes
set min_outer_rows_height 7.56

# scale map macros, east strip
set map_east_strip 60.0
set map_channel_height 80.0
set macro_halo 10.0
set map_pin_reach 100.0
set map_pin_buffer sg13g2_buf_4
# macro, halo, output column and map logic
set min_east_strip 822.16

# power grid
set rail_width 0.44
set strap_width 2.2
# the strips' rails are stitched at least this often on each rail, half the release's 75.6 um; their straps
# continue the lanes' pattern where it is that fine, and take an odd fraction of its pitch where it is not, so
# that both rails stay in line with the lanes' own straps
set rail_stitch_spacing 37.8
set ring_width 20.0
# the two rings' TopMetal2 sides run the die's width side by side, so they stand apart by the kit's space
# beside a line wider than 5.0 um over a run of more than 50 um (SG13G2 layout rules, TopMetal2, TM2.bR)
set ring_spacing 5.0
set ring_offset 2.0
# the map macros draw twice the release's current, which its 2.2 um straps and their cuts could not carry
set sram_strap_width 4.0
set sram_strap_pitch 20.0
set bridge_overlap 5.0
# the bridges across the channels and outer rows are half as wide again as the lane straps; each rail has
# 20 um of TopMetal2 column in every 75.6 um, twice the release's, spread over every lane strap
set bridge_width 3.3
set column_metal_per_rail 20.0
set column_ring_clearance 4.0
set column_via_rows 20
# VDD column jumpers under the VSS ring and VSS column plates under their own: seven cut columns at the
# ring, and six at a jumper's column end
set jumper_width 14.0
set jumper_via_columns 7
set jumper_via_rows 9

# supply taps
# a quarter of the rail at 1.25 times 350 mW is 91 mA, which needs 16.3 um of TopMetal2 and 27 TopVia2 cuts;
# each tap is 20 um on a 20 um ring side; a VDD tap feeds two jumpers of 70 cuts each, a VSS tap its column
# on TopMetal2 and the column's plate of 70 cuts
set tap_width 20.0

# clock trunk
# root at the clk pin, north and south up the west strip on TopMetal1, east along channels 0|1 and 2|3
# on Metal5 to a tap under each pair of lane clock pins
set trunk_layers {Metal5 TopMetal1}
set trunk_width {Metal5 0.40 TopMetal1 3.28}
set trunk_spacing {Metal5 0.42 TopMetal1 3.28}
set trunk_via_cuts 2
set trunk_pin_stub_width 0.60
# keep-outs for the root and tap buffers, width and height in um
set trunk_buffer_site {40.0 11.34}
set trunk_buffer sg13g2_buf_16
# loads for the grid's estimate before the tree exists, in pF: a lane clock pin, a buffer input and a
# millimetre of double-width trunk, as the release's extraction gave them
set trunk_loads {lane_pin 0.157 buffer_input 0.0186 wire_per_mm 0.10}

# pins
set west_pins {rst_n dv_*}
set east_pins {res_*}
set north_pins {cfg_*}
set jtag_pins {tck tms tdi tdo trst_n}
set south_pins {scan_* test_mode}
set jtag_span 60.0

proc constrain_pins {} {
  set strip_end [expr {$::core_margin + $::west_strip}]
  set jtag_end [expr {$::core_margin + $::jtag_span}]
  set_io_pin_constraint -pin_names [pins_matching $::west_pins] -region left:*
  set_io_pin_constraint -pin_names [pins_matching $::east_pins] -region right:*
  set_io_pin_constraint -pin_names [pins_matching $::jtag_pins] -region top:0-$jtag_end
  set_io_pin_constraint -pin_names [pins_matching $::north_pins] -region top:$jtag_end-$strip_end
  set_io_pin_constraint -pin_names [pins_matching $::south_pins] -region bottom:0-$strip_end
}

# scan chains: clock, first port bit and chain count
set scan_chains {clk {20 1} cfg_clk {21 1}}
set scan_excluded {tck}

# placement
set place_density 0.60
set routing_layers Metal2-TopMetal1
# the trees route like signals; the trunk arms get their own path in the routing stage, since the
# clock layer range binds every clock net that clocks no register and left global routing congested
set clock_layers Metal2-TopMetal1

# repair margins
# the release closed with 0.028 ns of hold at the fast corner from a 0.06 ns margin, and 287.6 fF on a
# 300 fF pin, so both margins are raised
set setup_margin 0.05
set hold_margin 0.10
# setup into a lane reads up to 0.55 ns better on the lane's timing view than in flat timing (run 84's
# reg-bank path into lane 3: +0.418 ns on the scaled view, -0.13 ns flat), since the view leaves out the
# derates on the lane's own data and clock paths; the repairs take the lanes' clock pins with 0.6 ns of
# setup uncertainty over the constraints' 0.25 ns
set lane_clock_setup_uncertainty 0.85
proc tighten_lane_setup {} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name == sondrio_lane" *] -filter "lib_pin_name == clk"]
  set_clock_uncertainty -setup $::lane_clock_setup_uncertainty $pins
}
# the repairs leave the test inputs free, so that shift paths get hold repair, but only mode shift times the
# chains, at 40 ns; through the lanes' chain ports the functional period cost 0.32 ns of setup at the tree
# stage on the views of the lane boundary budget, so setup there takes two cycles, and so it does into the
# top's own clk chain outputs, whose last flip-flop the functional period timed at -1.204 ns (scan_out[20],
# tree stage of run 136)
# scan_en is timed as mode shift times it, from 40% of the period against the clk pin with no hold
# allowance, so that hold repair delays it into the top's own scan enables (the four-channel top's last
# stage read -2.263 ns there in shift, where no repair had timed it); setup from it into clk registers and
# ports takes two cycles
# into the cfg_clk chain the two periods meet at no edge, and two cfg_clk cycles of setup came with one
# 40 ns cycle of hold (-31.027 ns at scan_out[21] and 224 hold cells at the tree stage of run 136), so
# there scan_en has mode shift's own budget: 24 ns after its shift input delay of 16 ns, and hold at the
# same edge
proc relax_lane_scan_paths {} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name == sondrio_lane" *] -filter "lib_pin_name =~ scan_*"]
  set_multicycle_path -setup 2 -through $pins
  set_multicycle_path -hold 1 -through $pins
  set clk_chain_ends [delete_from_list [get_ports scan_out*] [get_ports {scan_out[21]}]]
  set_multicycle_path -setup 2 -to $clk_chain_ends
  set_multicycle_path -hold 1 -to $clk_chain_ends
  set period [get_property [get_clocks clk] period]
  set_input_delay -clock clk -max [expr {0.40 * $period}] [get_ports scan_en]
  set_input_delay -clock clk -min 0 [get_ports scan_en]
  set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_clocks clk]
  set shift_period 40.0
  set_max_delay [expr {$shift_period - 0.40 * $shift_period + 0.40 * $period}] -from [get_ports scan_en] \
    -to [get_clocks cfg_clk]
  set_min_delay 0 -from [get_ports scan_en] -to [get_clocks cfg_clk]
}

# the electrical stage's exceptions, the same as the repair stage's
proc level_exceptions {} {
  tighten_lane_setup
  relax_lane_scan_paths
}

# release 2.0 placed and routed at 10% from each limit and closed with a driver at 0.923 of its capacitance
# limit at sign-off's slow corner, against the plan's 0.85; placement and global routing repair to 15% of
# slew and 20% of capacitance, and the electrical stage keeps 88% and 83% on the extraction
set slew_margin 15
set cap_margin 20
set modes {shift mbist func}

# grid judgement at placement
set supply_voltage 1.2
# energy of the clock tree for each clock pin transition, from the routed four-channel lane, which stands in
# for the top's own tree before it is built
set clock_tree_energy_fj 16.09

# trunk points: root, the west-strip column, each channel's run and its tap under the lane pins
# the column sits halfway between two strip straps, so that its TopMetal1 clears the grid
proc trunk_route {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set lanes [lmap name [lsort -dictionary [lmap inst [insts_of $::lane_cell] {$inst getName}]] {$block findInst $name}]
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set root_x [expr {[$core xMin] / double($dbu) + 10.0}]

  lassign [lane_straps] first_strap strip_pitch
  set first_strap [expr {$first_strap / double($dbu)}]
  set half_gap [expr {$strip_pitch / 4.0}]
  set strip_middle [expr {[$core xMin] / double($dbu) + $::west_strip / 2.0}]
  set steps [expr {round(($first_strap - $half_gap - $strip_middle) / ($strip_pitch / 2.0))}]
  set column_x [expr {$first_strap - $half_gap - $steps * $strip_pitch / 2.0}]

  set taps {}
  foreach {upper lower} $lanes {
    set upper_pin [[$upper findITerm clk] getBBox]
    set lower_pin [[$lower findITerm clk] getBBox]
    set tap_x [expr {([$upper_pin xMin] + [$upper_pin xMax]) / 2.0 / $dbu}]
    set channel_y [expr {([[$upper getBBox] yMin] + [[$lower getBBox] yMax]) / 2.0 / $dbu}]
    # the Metal5 run keeps to the middle of a row, clear of the rails' via stacks
    set row_base [expr {[$core yMin] / double($dbu)}]
    set channel_y [expr {$row_base + (floor(($channel_y - $row_base) / $::row_height) + 0.5) * $::row_height}]
    lappend taps [list $tap_x $channel_y [$upper getName] [$lower getName]]
  }
  return [dict create root [list $root_x $root_y] column_x $column_x taps $taps]
}

# the lanes' first ground strap (database units, placed) and the strips' strap pitch of one rail (um)
proc lane_straps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lane [$block findInst [lindex [lsort -dictionary [lmap inst [insts_of $::lane_cell] {$inst getName}]] 0]]
  set strap_x {}
  foreach mpin [[[$lane getMaster] findMTerm VSS] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set strap_x [lsort -integer $strap_x]
  set lane_pitch [expr {([lindex $strap_x 1] - [lindex $strap_x 0]) / double($dbu)}]
  set fraction [expr {int(ceil($lane_pitch / $::rail_stitch_spacing - 1e-6))}]
  if {$fraction % 2 == 0} {
    incr fraction
  }
  return [list [expr {[[$lane getBBox] xMin] + [lindex $strap_x 0]}] [expr {$lane_pitch / $fraction}] $lane_pitch]
}

# the trunk arms' wire until extraction
# the placement estimate takes the platform's clock wire (2.5 ohm and 0.145 fF a um) and read 1.08 ns along
# an arm, where its double-width Metal5 and TopMetal1 take about 0.1 ns, so the arms get a pi model of the
# planned path: Metal5 at 0.342 ohm a um and TopMetal1 at 0.0085, with the release's 0.10 fF a um at double width
set trunk_wire_ohm_per_um {Metal5 0.342 TopMetal1 0.0085}
set trunk_wire_ff_per_um 0.10
proc arm_parasitics {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set column_x [dict get [trunk_route] column_x]
  foreach arm {north south} {
    set net [$block findNet clk_arm_$arm]
    set loads {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      if {[$iterm isOutputSignal]} {
        set driver [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}$point]
      } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}$point]
      }
    }
    if {[llength $loads] != 1} {
      error "trunk arm $arm has [llength $loads] loads"
    }
    lassign $driver driver_pin driver_x driver_y
    lassign [lindex $loads 0] load_pin load_x load_y
    set metal5 [expr {abs($driver_x - $column_x) + abs($load_x - $column_x)}]
    set top_metal [expr {abs($load_y - $driver_y)}]
    set resistance [expr {($metal5 * [dict get $::trunk_wire_ohm_per_um Metal5]
                           + $top_metal * [dict get $::trunk_wire_ohm_per_um TopMetal1]) / 1000.0}]
    set capacitance [expr {($metal5 + $top_metal) * $::trunk_wire_ff_per_um / 1000.0}]
    set pin_capacitance [dict get $::trunk_loads buffer_input]
    # timer names carry no escapes
    set driver_pin [string map {\\ ""} $driver_pin]
    set load_pin [string map {\\ ""} $load_pin]
    sta::set_pi_model $driver_pin [expr {$capacitance / 6}] [expr {12 * $resistance / 25}] [expr {5 * $capacitance / 6}]
    sta::set_elmore $driver_pin $load_pin [expr {$resistance * ($capacitance / 2 + $pin_capacitance)}]
  }
}
