source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl

load_stage 2_1_floorplan

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 straps in line with the lanes' own
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane [lindex [insts_of $lane_cell] 0]
set lane_strap_x {}
foreach mpin [[[$lane getMaster] findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "TopMetal1"} {
      lappend lane_strap_x [$box xMin]
    }
  }
}
set first_strap [expr {[[$lane getBBox] xMin] + [tcl::mathfunc::min {*}$lane_strap_x]}]
set core_left [[$block getCoreArea] xMin]
set strap_offset [expr {fmod(($first_strap - $core_left) / double($dbu), $strap_pitch)}]

# rails, straps and ring
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# lanes
# a lane brings its supplies up on TopMetal1, so the die-wide TopMetal2 straps only need vias
define_pdn_grid -name lanes -macro -cells $lane_cell -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# scale map macros
define_pdn_grid -name sram -macro -cells $sram_cell -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# supply taps
# five a rail on the ring's TopMetal2: three south at W/6, W/2, 5W/6 and two north at W/3, 2W/3
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set tap_layer [[ord::get_db_tech] findLayer TopMetal2]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set ring_sides {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $tap_layer && [$box getDX] > [$box getDY]
          && [$box getDY] >= round($ring_width * $dbu)} {
        lappend ring_sides $box
      }
    }
  }
  set ring_sides [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $ring_sides]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  foreach {side sixths} {0 {1 3 5} end {2 4}} {
    set ring [lindex $ring_sides $side]
    foreach sixth $sixths {
      set center [expr {round($die_width * $sixth / 6.0 * $dbu)}]
      set half [expr {round($tap_width * $dbu / 2)}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $tap_layer [expr {$center - $half}] [$ring yMin] \
        [expr {$center + $half}] [$ring yMax]
      $pin setPlacementStatus FIRM
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_pdn
