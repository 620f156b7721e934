source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl

read_verilog $build_dir/1_synth.v
link_design $level
read_sdc $::env(SDC_FILE)
set_parasitics
set_dont_use $dont_use_cells

# synthesis buffers
remove_buffers

# outline
# the core holds the final cells of the top and four lanes and all 16 macros at the planned utilization,
# with the die twice as wide as tall; the core height is a whole number of rows
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set lane_master [$db findMaster $lane_cell]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set sram_master [$db findMaster $sram_cell]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set flat_area [expr {$top_area_growth * $top_cell_area + 4 * $lane_area_growth * $lane_cell_area + 16 * $sram_width * $sram_height}]
set core_area [expr {$flat_area / $planned_utilization}]
set margin $core_margin
set die_height [expr {(6 * $margin + sqrt(36 * $margin ** 2 - 8 * (4 * $margin ** 2 - $core_area))) / 4}]
set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$aspect_ratio * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]

set stack_height [expr {4 * $lane_height + 3 * $channel_height}]
set east_need [expr {$west_strip + $lane_width + $min_east_strip}]

# a lane stack taller, or a lane longer, than the planned core allows grows the core to the least whole-row
# size that holds it; the flat utilization then falls below the plan, which the floorplan check reports
set stack_core [expr {ceil(($stack_height + 2 * $min_outer_rows_height) / $row_height - 1e-6) * $row_height}]
set width_core [expr {ceil(($east_need - 2 * $margin * ($aspect_ratio - 1)) / $aspect_ratio / $row_height - 1e-6) * $row_height}]
set fit_height [expr {max($stack_core, $width_core)}]
if {$fit_height > $core_height} {
  puts [format "outline: WARNING lanes of %.2f by %.2f um need a core %.2f um high, over the %.2f um of %.0f%% flat" \
          $lane_width $lane_height $fit_height $core_height [expr {100 * $planned_utilization}]]
  set core_height $fit_height
  set die_height [expr {$core_height + 2 * $margin}]
  set die_width [expr {$aspect_ratio * $die_height}]
  set core_width [expr {$die_width - 2 * $margin}]
}
set outer_rows_height [expr {floor(($core_height - $stack_height) / 2 / $row_height) * $row_height}]
set east_strip [expr {$core_width - $west_strip - $lane_width}]
puts [format "outline: die %.2f by %.2f um, core %.2f by %.2f um, %.1f%% flat of %.0f um2" \
        $die_width $die_height $core_width $core_height [expr {100 * $flat_area / ($core_width * $core_height)}] $flat_area]
puts [format "outline: outer rows %.2f um, channels %.2f um, west strip %.2f um, east strip %.2f um" \
        $outer_rows_height $channel_height $west_strip $east_strip]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
make_level_tracks

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# lanes, north to south in deal order
set lane_x [expr {$core_left + $west_strip}]
set lane_y [expr {$core_top - $outer_rows_height - $lane_height}]
foreach name [lsort -dictionary [lmap inst [insts_of $lane_cell] {$inst getName}]] \
        orientation {R0 MX R0 MX} {
  place_macro -macro_name $name -location [list $lane_x $lane_y] -orientation $orientation
  set lane_y [expr {$lane_y - $channel_height - $lane_height}]
}

# scale map macros
# each pair faces its pins across a logic channel: the upper macro in R0, the lower in MX
set map_x [expr {$core_right - $map_east_strip - $sram_width}]
set north_pair_top $core_top
set south_pair_top [expr {$core_bottom + 2 * $sram_height + $map_channel_height}]
set banks [lsort -dictionary [lmap inst [insts_of $sram_cell] {$inst getName}]]
foreach {upper lower} $banks pair_top [list $north_pair_top $south_pair_top] {
  place_macro -macro_name $upper -orientation R0 \
    -location [list $map_x [expr {$pair_top - $sram_height}]]
  place_macro -macro_name $lower -orientation MX \
    -location [list $map_x [expr {$pair_top - 2 * $sram_height - $map_channel_height}]]
}

# rows
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
constrain_pins
place_pin -pin_name clk -layer Metal3 -pin_size {1.0 0.3} -force_to_die_boundary \
  -location [list 0 [expr {round($die_height / 2 / 0.42) * 0.42}]]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.84

# clock trunk
# the root and each channel's tap get a site that placement keeps free, and the trunk's TopMetal1 column and
# Metal5 runs are kept from signal routing; the tree stage places its buffers there and lifts the keep-outs
set trunk [trunk_route]
lassign $trunk_buffer_site site_width site_height
lassign [dict get $trunk root] root_x root_y
set column_x [dict get $trunk column_x]
set sites [list [list $root_x $root_y]]
foreach tap [dict get $trunk taps] {
  lappend sites [lrange $tap 0 1]
}
foreach site $sites {
  lassign $site x y
  create_blockage -region [list [expr {$x - $site_width / 2}] [expr {$y - $site_height / 2}] \
                                [expr {$x + $site_width / 2}] [expr {$y + $site_height / 2}]]
}
proc keep_out {layer x_min y_min x_max y_max} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
    {*}[lmap value [list $x_min $y_min $x_max $y_max] {expr {round($value * $dbu)}}]
}
set column_half [expr {[dict get $trunk_width TopMetal1] / 2 + [dict get $trunk_spacing TopMetal1]}]
set run_half [expr {[dict get $trunk_width Metal5] / 2 + [dict get $trunk_spacing Metal5]}]
set channel_ys [lmap tap [dict get $trunk taps] {lindex $tap 1}]
keep_out TopMetal1 [expr {$column_x - $column_half}] [tcl::mathfunc::min {*}$channel_ys] \
  [expr {$column_x + $column_half}] [tcl::mathfunc::max {*}$channel_ys]
foreach tap [dict get $trunk taps] {
  lassign $tap tap_x channel_y
  keep_out Metal5 [expr {$column_x - $column_half}] [expr {$channel_y - $run_half}] \
    [expr {$tap_x + $run_half}] [expr {$channel_y + $run_half}]
}
puts [format "trunk: root (%.2f, %.2f), column x %.2f, taps %s" $root_x $root_y $column_x \
        [join [lmap tap [dict get $trunk taps] {format "(%.2f, %.2f)" {*}[lrange $tap 0 1]}] ", "]]

# scan flops
# swapped before the power grid because scan_replace fails on a database with a grid
scan_replace

# scan inputs wait on the chain stitching
# until then they sit on scan_en, which is held at 0 in the functional modes
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [insts_of sg13g2_sdf*] {
  foreach pin {SCE SCD} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $scan_enable
    }
  }
}

report_design_area
save_stage 2_1_floorplan
