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
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y \
                [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_level_tracks

# tile buffer macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set macro_x [expr {$core_left + $macro_west_offset}]
foreach name [lsort -dictionary [lmap inst [insts_of $sram_cell] {$inst getName}]] {
  set master [[$block findInst $name] getMaster]
  set macro_y [expr {$core_top - [$master getHeight] / double($dbu)}]
  place_macro -macro_name $name -location [list $macro_x $macro_y] -orientation R0
  set macro_x [expr {$macro_x + [$master getWidth] / double($dbu) + $macro_spacing}]
}

# rows and taps
# the kit has no tap or endcap cells, so cutting the rows around the macros is the whole rule
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
constrain_pins
place_pin -pin_name clk -layer Metal2 -pin_size {0.3 1.0} -force_to_die_boundary \
  -location [list [expr {round($die_width / 2 / 0.48) * 0.48}] 0]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.84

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
