# outline
# sized from the first eight-channel placement so that four lanes, three 37.8 um channels and the top's
# outer rows and strips (275.6 and 822.16 um) make a core twice as wide as tall at 53% flat utilization
set die_width 3801.12
set die_height 567.00
set margin_x 3.84
set margin_y 3.78

# tile buffer macros
set macro_west_offset 0.0
set macro_halo 10.0

# gaps between the macros take no rows, because rails there would have no strap
set macro_spacing [expr {2 * $macro_halo}]

# power grid
# the straps come in pairs every 37.8 um, half the released pitch, so that each via stack feeds
# 18.9 um of Metal1 rail on either side and the rails stay under their limit at 1.8 times the current
set rail_width 0.44
set strap_width 2.2
set strap_pitch 37.8
set strap_offset 13.6
set sram_strap_width 2.2
set sram_strap_pitch 20.0

# pins
set west_pins {rst_n pix_* tbl_* ctl_* bist_* scan_*}
set east_pins {out_* scale_*}

# west pins stay below the macros, whose blockage leaves no horizontal track over them but Metal5
set west_pin_top 300.0

proc constrain_pins {} {
  set_io_pin_constraint -pin_names [pins_matching $::west_pins] -region left:0-$::west_pin_top
  set_io_pin_constraint -pin_names [pins_matching $::east_pins] -region right:*
}

# scan chains: clock, first port bit and chain count
set scan_chains {clk {0 5}}
set scan_excluded {}

# placement
set place_density 0.62
set routing_layers Metal2-Metal5

# repair margins
# the release closed at +0.028 ns of hold at the fast corner and 287.6 fF against 300 fF, so hold is
# repaired to 0.08 ns and capacitance and slew to 85% of their limits, both wider than the estimates' spread
set setup_margin 0.05
set hold_margin 0.08
set cap_margin 15
set slew_margin 15

# every mode's constraints, for repair and reports
set modes {func shift mbist}

# grid check
# energy of the clock tree for each clock pin transition: the routed four-channel lane's clock network
# drew 13.92 mW on its peak workload, for 8.653e11 transitions a second at its flops' clock pins
set clock_tree_energy_fj 16.09
