set lane_cell sondrio_lane

# outline
# margin and channels are whole rows, so that the lanes fit the core's rows exactly
set core_margin 30.24
# the deal outputs run north and south along the lanes' west edges, so the strip takes the width that
# the outer rows added (200 um left 16 overflowing spots along the lanes' edges at global route)
set west_strip 275.6
set channel_height 37.8
# rows above and below the lane stack, for the cells that scan, the tree and repair add after the
# outline was sized from placement (54.3% flat after routing without them)
set outer_rows_height 18.9

# scale map macros, east strip
set map_east_strip 60.0
set map_pair_gap 120.0
set map_channel_height 80.0
set macro_halo 10.0
# a map macro pin whose driver is farther gets a buffer of its own in the pin channel
set map_pin_reach 100.0
set map_pin_buffer sg13g2_buf_4

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set ring_width 10.0
# the two rings' TopMetal2 sides run the die's width side by side, so they stand apart by the kit's space
# beside a line wider than 5.0 um over a run of more than 50 um (SG13G2 layout rules, TopMetal2, TM2.bR)
set ring_spacing 5.0
set ring_offset 2.0
set sram_strap_width 2.2
set sram_strap_pitch 20.0
set tap_width 12.0
# length by which a bridge overlaps each strap that it joins
set bridge_overlap 5.0
# TopMetal2 column over each lane strap, and the clearance of its vias from the inner ring
set column_width 10.0
set column_ring_clearance 4.0
set column_via_rows 20
set jumper_width 8.0
set jumper_via_rows 8

# pins
set west_pins {rst_n dv_*}
set east_pins {res_*}
set north_pins {cfg_*}
set jtag_pins {tck tms tdi tdo trst_n}
set south_pins {scan_* test_mode}

# north and south pins stay over the west strip, because rows under the lanes' edges are too far for their buffers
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
# the TAP's flops hold the test setup, so they stay out of the chains
set scan_chains {clk {20 1} cfg_clk {21 1}}
set scan_excluded {tck}

# placement
set place_density 0.60
set routing_layers Metal2-TopMetal1
# clock nets on the thick layers alone left the global route congested, so they take the signal layers too
set clock_layers Metal2-TopMetal1
