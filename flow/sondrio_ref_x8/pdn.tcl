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

# TopMetal1 straps in line with the lanes' own, and two more between each pair in the strips
# pdngen centres the ground strap on the offset and the power strap half a pitch later, as the lane's grid does
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
lassign [lane_straps] first_strap strip_pitch lane_pitch
set core_left [[$block getCoreArea] xMin]
set strap_offset [expr {fmod(($first_strap - $core_left) / double($dbu), $strip_pitch)}]
puts [format "straps: lanes every %.2f um a rail, strips every %.2f um a rail" $lane_pitch $strip_pitch]

# rails, straps and ring
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strip_pitch \
  -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# scale map macros
define_pdn_grid -name sram -macro -cells $sram_cell -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ring sides on TopMetal2, south to north
set tap_layer [$tech findLayer TopMetal2]
set ring_sides [dict create]
foreach net_name {VDD VSS} {
  set sides {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tap_layer && [$box getDX] > [$box getDY]
          && [$box getDY] >= round($ring_width * $dbu)} {
        lappend sides $box
      }
    }
  }
  dict set ring_sides $net_name [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $sides]
}

# TopMetal1 joins across the outer rows and the channels
# pdngen stops the core straps at the lanes' halos, and a lane's straps end inside its edge, so each gap
# along a lane strap is bridged, from the ring's straps to the lanes and from lane to lane; outside the
# lanes each bridge is widened, since all of a column's current between the lanes crosses there
set strap_layer [$tech findLayer TopMetal1]
set overlap [expr {round($bridge_overlap * $dbu)}]
set core [$block getCoreArea]
set lane_spans [lsort -integer -index 0 [lmap inst [insts_of $lane_cell] {list [[$inst getBBox] yMin] [[$inst getBBox] yMax]}]]
set gaps {}
set reach [$core yMin]
foreach span $lane_spans {
  lappend gaps [list $reach [lindex $span 0]]
  set reach [lindex $span 1]
}
lappend gaps [list $reach [$core yMax]]
set bridge_half [expr {round($bridge_width * $dbu / 2)}]
set columns [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set spans [dict create]
  foreach lane [insts_of $lane_cell] {
    set origin [$lane getBBox]
    set height [[$lane getMaster] getHeight]
    foreach mpin [[[$lane getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $strap_layer} {
          continue
        }
        set y_span [dict get [dict create R0 [list [$box yMin] [$box yMax]] \
                                          MX [list [expr {$height - [$box yMax]}] [expr {$height - [$box yMin]}]]] \
                      [$lane getOrient]]
        dict lappend spans "[expr {[$origin xMin] + [$box xMin]}] [expr {[$origin xMin] + [$box xMax]}]" \
          [lmap y $y_span {expr {[$origin yMin] + $y}}]
      }
    }
  }
  set lane_straps [dict size $spans]
  set grid_straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set key "[$box xMin] [$box xMax]"
      if {![$box isVia] && [$box getTechLayer] eq $strap_layer && [dict exists $spans $key]} {
        dict lappend spans $key [list [$box yMin] [$box yMax]]
        incr grid_straps
      }
    }
  }
  if {$grid_straps < 2 * $lane_straps} {
    error "$net_name: $grid_straps core straps in line with $lane_straps lane straps, fewer than one a side"
  }

  set bridges [odb::dbSWire_create $net ROUTED]
  set count 0
  dict for {key intervals} $spans {
    lassign $key x_min x_max
    # the core edges count as strap ends, because outer rows under the lanes' halos get no core strap
    set intervals [concat [list [list [expr {[$core yMin] + $overlap}] [expr {[$core yMin] + $overlap}]]] \
                     [lsort -integer -index 0 $intervals] \
                     [list [list [expr {[$core yMax] - $overlap}] [expr {[$core yMax] - $overlap}]]]]
    set reach [lindex $intervals 0 1]
    foreach interval [lrange $intervals 1 end] {
      lassign $interval y_min y_max
      if {$y_min > $reach} {
        odb::dbSBox_create $bridges $strap_layer $x_min [expr {$reach - $overlap}] \
          $x_max [expr {$y_min + $overlap}] STRIPE
        incr count
      }
      set reach [expr {max($reach, $y_max)}]
    }
    set center [expr {($x_min + $x_max) / 2}]
    foreach gap $gaps {
      odb::dbSBox_create $bridges $strap_layer [expr {$center - $bridge_half}] [lindex $gap 0] \
        [expr {$center + $bridge_half}] [lindex $gap 1] STRIPE
    }
  }
  puts "$net_name: $count TopMetal1 bridges on $lane_straps lane straps, widened in [llength $gaps] gaps"
}

# TopMetal1 under each column, by strap: the core straps, the lanes' straps and the bridges
# columns stand only over the straps at the lanes' pitch; the strips' straps between them have none
set strap_half [expr {round($strap_width * $dbu / 2)}]
set column_pitch [expr {round($lane_pitch * $dbu / 2)}]
foreach net_name {VDD VSS} {
  set spans [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      if {![$box isVia] && [$box getTechLayer] eq $strap_layer && [$box getDX] == 2 * $strap_half
          && ($center - $first_strap) % $column_pitch == 0} {
        dict lappend spans $center [list [$box yMin] [$box yMax]]
      }
    }
  }
  foreach lane [insts_of $lane_cell] {
    set origin [$lane getBBox]
    set height [[$lane getMaster] getHeight]
    foreach mpin [[[$lane getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $strap_layer} {
          set y_span [expr {[$lane getOrient] eq "MX" ? [list [expr {$height - [$box yMax]}] [expr {$height - [$box yMin]}]]
                                                      : [list [$box yMin] [$box yMax]]}]
          dict lappend spans [expr {[$origin xMin] + ([$box xMin] + [$box xMax]) / 2}] \
            [lmap y $y_span {expr {[$origin yMin] + $y}}]
        }
      }
    }
  }
  dict set columns $net_name $spans
}

# spans less cuts, each a list of {low high}
proc subtract_spans {spans cuts} {
  foreach cut $cuts {
    lassign $cut cut_low cut_high
    set kept {}
    foreach span $spans {
      lassign $span low high
      if {$cut_high <= $low || $cut_low >= $high} {
        lappend kept $span
        continue
      }
      if {$cut_low > $low} {
        lappend kept [list $low $cut_low]
      }
      if {$cut_high < $high} {
        lappend kept [list $cut_high $high]
      }
    }
    set spans $kept
  }
  return $spans
}

# each lane's TopMetal1 supply pins in the top's frame, as {net x_min y_min x_max y_max}; the lane's LEF
# obstructs TopMetal1 over its outline, so inside the outline only the pins are the top's to touch
proc lane_supply_pins {lane} {
  global strap_layer
  set origin [$lane getBBox]
  set height [[$lane getMaster] getHeight]
  if {[$lane getOrient] ni {R0 MX}} {
    error "[$lane getName]: orientation [$lane getOrient], where the grid knows R0 and MX"
  }
  set pins {}
  foreach net_name {VDD VSS} {
    foreach mpin [[[$lane getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $strap_layer} {
          continue
        }
        set y_span [expr {[$lane getOrient] eq "MX" ? [list [expr {$height - [$box yMax]}] [expr {$height - [$box yMin]}]]
                                                    : [list [$box yMin] [$box yMax]]}]
        lappend pins [list $net_name [expr {[$origin xMin] + [$box xMin]}] [expr {[$origin yMin] + [lindex $y_span 0]}] \
                        [expr {[$origin xMin] + [$box xMax]}] [expr {[$origin yMin] + [lindex $y_span 1]}]]
      }
    }
  }
  return $pins
}

# the rows of each column where a TopVia2 array may stand: off every lane, or on a lane's own strap of the
# column's net; an array across a lane edge would put its TopMetal1 enclosure on the lane's obstruction
# between the edge and the strap's end, which is a short
set lane_cuts [dict create]
foreach lane [insts_of $lane_cell] {
  set outline [$lane getBBox]
  set pins [lane_supply_pins $lane]
  foreach net_name {VDD VSS} {
    dict for {center intervals} [dict get $columns $net_name] {
      if {$center <= [$outline xMin] || $center >= [$outline xMax]} {
        continue
      }
      set on_pins {}
      foreach pin $pins {
        lassign $pin pin_net x_min y_min x_max y_max
        if {$pin_net eq $net_name && ($x_min + $x_max) / 2 == $center} {
          lappend on_pins [list $y_min $y_max]
        }
      }
      dict lappend lane_cuts "$net_name $center" \
        {*}[subtract_spans [list [list [$outline yMin] [$outline yMax]]] $on_pins]
    }
  }
}

# TopVia2 arrays of the given cuts, centred on a TopMetal1 shape under TopMetal2
set via_params [odb::dbViaParams]
$via_params setBottomLayer $strap_layer
$via_params setCutLayer [$tech findLayer TopVia2]
$via_params setTopLayer $tap_layer
$via_params setXCutSize 900
$via_params setYCutSize 900
$via_params setXCutSpacing 1060
$via_params setYCutSpacing 1060
$via_params setXBottomEnclosure 650
$via_params setYBottomEnclosure 500
$via_params setXTopEnclosure 500
$via_params setYTopEnclosure 500
proc via_array {name columns rows y_enclosure} {
  global block via_params
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  $via_params setNumCutCols $columns
  $via_params setNumCutRows $rows
  $via_params setYTopEnclosure $y_enclosure
  set via [odb::dbVia_create $block $name]
  $via setViaParams $via_params
  return $via
}

# TopMetal2 columns over the TopMetal1 straps
# each is via'd to its strap along its length; the inner ring's net joins its ring sides on TopMetal2,
# and the outer ring's net stops short of the inner ring and reaches its own by TopMetal1 jumpers
set inner_net [expr {[[lindex [dict get $ring_sides VDD] 0] yMin] < [[lindex [dict get $ring_sides VSS] 0] yMin] ? "VSS" : "VDD"}]
set inner_south [lindex [dict get $ring_sides $inner_net] 0]
set inner_north [lindex [dict get $ring_sides $inner_net] end]
set ring_clearance [expr {round($column_ring_clearance * $dbu)}]
set column_width [expr {$column_metal_per_rail * $lane_pitch / 75.6}]
set half_width [expr {round($column_width * $dbu / 2)}]
set column_via [via_array column_via_${column_via_rows}x1 1 $column_via_rows 500]
set via_height [expr {[[$column_via getBBox] yMax] - [[$column_via getBBox] yMin]}]
set via_pitch [expr {$column_via_rows * 1960}]
set via_low [expr {[$inner_south yMax] + $ring_clearance}]
set via_high [expr {[$inner_north yMin] - $ring_clearance}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  if {$net_name eq $inner_net} {
    set low [$inner_south yMin]
    set high [$inner_north yMax]
  } else {
    set low $via_low
    set high $via_high
  }
  set vias 0
  dict for {center intervals} [dict get $columns $net_name] {
    odb::dbSBox_create $swire $tap_layer [expr {$center - $half_width}] $low \
      [expr {$center + $half_width}] $high STRIPE

    # via arrays wherever the TopMetal1 below runs the array's whole length
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval y_min y_max
      if {[llength $merged] && $y_min <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $y_max)}]
      } else {
        lappend merged $interval
      }
    }
    set cuts [expr {[dict exists $lane_cuts "$net_name $center"] ? [dict get $lane_cuts "$net_name $center"] : {}}]
    # arrays stack from both ends of each piece, so that each column end has one at the same place
    foreach interval [subtract_spans $merged $cuts] {
      set bottom [expr {max([lindex $interval 0], $via_low)}]
      set top [expr {min([lindex $interval 1], $via_high)}]
      if {$top - $bottom < $via_height} {
        continue
      }
      set count [expr {($top - $bottom - $via_height) / $via_pitch + 1}]
      for {set k 0} {$k < $count} {incr k} {
        if {$k < ($count + 1) / 2} {
          set y [expr {$bottom + $via_height / 2 + $k * $via_pitch}]
        } else {
          set y [expr {$top - $via_height / 2 - ($count - 1 - $k) * $via_pitch}]
        }
        odb::dbSBox_create $swire $column_via $center $y STRIPE
        incr vias
      }
    }
  }
  puts "$net_name: [dict size [dict get $columns $net_name]] TopMetal2 columns of $column_width um with $vias via arrays"
}

# wide TopMetal1 jumpers under the inner ring for the outer ring's columns
# each column end gets a jumper with one wide cut array at the ring in place of the grid's single cut column,
# which took the tap's current through five cuts, and two arrays beside the column's own at the column end
set outer_net [expr {$inner_net eq "VSS" ? "VDD" : "VSS"}]
set outer_south [lindex [dict get $ring_sides $outer_net] 0]
set outer_north [lindex [dict get $ring_sides $outer_net] end]
set ring_rows [expr {int(([$outer_south getDY] - 2 * 500 + 1060) / 1960)}]
set ring_via [via_array jumper_ring_via_${ring_rows}x$jumper_via_columns $jumper_via_columns $ring_rows \
                [expr {([$outer_south getDY] - $ring_rows * 1960 + 1060) / 2}]]
set side_columns [expr {$jumper_via_columns / 2}]
set side_offset [expr {1960 * ($side_columns + 1) / 2}]
set jumper_half [expr {round($jumper_width * $dbu / 2)}]
# no top supply shape enters a lane's outline but the bridges on its straps (the TopMetal1 boundary rule in
# the integration notes): run 84's north jumpers reached 8.7 um into lane 0, beside its TopMetal1 fill
# (TM1Fil.c) and across its obstruction (a short), so each end's arrays take as many rows as fit between the
# column end and the nearest lane edge, less the jumper's 0.5 um beyond them; an array's height is
# rows x 1.96 - 1.06 um of cuts and spacing and 0.5 um of enclosure at each side
set lane_south [lindex $lane_spans 0 0]
set lane_north [lindex $lane_spans end 1]
set end_vias [dict create]
foreach {end column_end lane_edge} [list south $via_low $lane_south north $via_high $lane_north] {
  set room [expr {abs($column_end - $lane_edge) - 500}]
  set rows [expr {min($jumper_via_rows, ($room + 60) / 1960)}]
  if {$rows < 2} {
    error "$end column ends: [expr {$room / double($dbu)}] um between the column end and the lane edge, too little for a jumper array"
  }
  set end_via [via_array jumper_end_via_${rows}x$side_columns $side_columns $rows 500]
  dict set end_vias $end [list $end_via [expr {[[$end_via getBBox] yMax] - [[$end_via getBBox] yMin]}]]
  puts [format "jumper arrays at the %s column ends: %d x %d cuts each, %.2f um from column end to lane edge" \
          $end $rows $side_columns [expr {abs($column_end - $lane_edge) / double($dbu)}]]
}
set outer [$block findNet $outer_net]
set column_ends [dict keys [dict get $columns $outer_net]]
foreach swire [$outer getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      continue
    }
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
      set via [$box getTechVia]
    }
    if {[[$via getBottomLayer] getName] eq "TopMetal1" && [lindex [$box getViaXY] 0] in $column_ends
        && ([$box yMin] >= [$outer_south yMin] && [$box yMax] <= [$outer_south yMax]
            || [$box yMin] >= [$outer_north yMin] && [$box yMax] <= [$outer_north yMax])} {
      odb::dbSBox_destroy $box
    }
  }
}
set swire [odb::dbSWire_create $outer ROUTED]
foreach center $column_ends {
  foreach {ring_box column_end direction end} [list $outer_south $via_low 1 south $outer_north $via_high -1 north] {
    lassign [dict get $end_vias $end] end_via end_height
    set far_end [expr {$column_end + $direction * ($end_height + 500)}]
    odb::dbSBox_create $swire $strap_layer [expr {$center - $jumper_half}] \
      [expr {min([$ring_box yMin], $far_end)}] [expr {$center + $jumper_half}] \
      [expr {max([$ring_box yMax], $far_end)}] STRIPE
    odb::dbSBox_create $swire $ring_via $center [expr {([$ring_box yMin] + [$ring_box yMax]) / 2}] STRIPE
    foreach offset [list -$side_offset $side_offset] {
      odb::dbSBox_create $swire $end_via [expr {$center + $offset}] [expr {$column_end + $direction * $end_height / 2}] STRIPE
    }
  }
}
puts "$outer_net: [llength $column_ends] column jumpers, [expr {$jumper_via_columns * $ring_rows}] cuts at the ring"

# wide TopMetal1 plates where the inner ring's columns meet it
# the strips' straps reached the ring through one cut column each, and the two beside the lane stack carried
# the strips' and map macros' current to the nearest tap at over twice the cuts' limit; every column of the
# inner net now gets a plate under the ring side, reaching the core edge so that it meets the bridges of the
# lane straps too, with the wide cut array of the jumpers
set inner [$block findNet $inner_net]
set inner_ends [dict keys [dict get $columns $inner_net]]
foreach swire [$inner getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      continue
    }
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
      set via [$box getTechVia]
    }
    if {[[$via getBottomLayer] getName] eq "TopMetal1" && [lindex [$box getViaXY] 0] in $inner_ends
        && ([$box yMin] >= [$inner_south yMin] && [$box yMax] <= [$inner_south yMax]
            || [$box yMin] >= [$inner_north yMin] && [$box yMax] <= [$inner_north yMax])} {
      odb::dbSBox_destroy $box
    }
  }
}
set swire [odb::dbSWire_create $inner ROUTED]
set core_reach [expr {round($bridge_overlap * $dbu)}]
foreach center $inner_ends {
  odb::dbSBox_create $swire $strap_layer [expr {$center - $jumper_half}] [$inner_south yMin] \
    [expr {$center + $jumper_half}] [expr {[$core yMin] + $core_reach}] STRIPE
  odb::dbSBox_create $swire $strap_layer [expr {$center - $jumper_half}] [expr {[$core yMax] - $core_reach}] \
    [expr {$center + $jumper_half}] [$inner_north yMax] STRIPE
  foreach ring_box [list $inner_south $inner_north] {
    odb::dbSBox_create $swire $ring_via $center [expr {([$ring_box yMin] + [$ring_box yMax]) / 2}] STRIPE
  }
}
puts "$inner_net: [llength $inner_ends] column plates, [expr {$jumper_via_columns * $ring_rows}] cuts at the ring"

# supply taps
# five a rail on the ring's TopMetal2: three south near W/6, W/2, 5W/6 and two north near W/3, 2W/3; the
# outer net's tap stands halfway between two of its columns, so that its current divides between two
# jumpers' cuts, and the inner net's on the nearest column of its net, whose current it takes straight on
# TopMetal2 and through the column's plate below (halfway, it read 1.51% against 1.42%)
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set tap_half [expr {round($tap_width * $dbu / 2)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set centers [lsort -integer [dict keys [dict get $columns $net_name]]]
  foreach {side sixths} {0 {1 3 5} end {2 4}} {
    set ring [lindex [dict get $ring_sides $net_name] $side]
    foreach sixth $sixths {
      set wanted [expr {round($die_width * $sixth / 6.0 * $dbu)}]
      set nearest [lsort -command [list apply {{wanted a b} {expr {abs($a - $wanted) - abs($b - $wanted)}}} $wanted] $centers]
      set center [lindex $nearest 0]
      if {$net_name ne $inner_net} {
        set center [expr {($center + [lindex $nearest 1]) / 2}]
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $tap_layer [expr {$center - $tap_half}] [$ring yMin] \
        [expr {$center + $tap_half}] [$ring yMax]
      $pin setPlacementStatus FIRM
      puts [format "%s tap at x %.2f (%.2f wanted), y %.2f" $net_name [expr {$center / double($dbu)}] \
              [expr {$wanted / double($dbu)}] [expr {([$ring yMin] + [$ring yMax]) / 2.0 / $dbu}]]
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

# the TopMetal1 boundary rule of the integration notes: a top supply shape on TopMetal1 that enters a lane's
# outline stays there within the footprint of one of the lane's strap pins of its own net; a wire must meet that
# pin, and a TopVia2 array must stand on it whole, since the lane obstructs TopMetal1 everywhere else in its outline
set lanes [lmap inst [insts_of $lane_cell] {list [$inst getName] [$inst getBBox] [lane_supply_pins $inst]}]
foreach lane $lanes {
  lassign $lane name outline
  set inst [$block findInst $name]
  set height [[$inst getMaster] getHeight]
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[$obstruction getTechLayer] eq $strap_layer
        && ([$obstruction xMin] < 0 || [$obstruction yMin] < 0 || [$obstruction xMax] > [[$inst getMaster] getWidth]
            || [$obstruction yMax] > $height)} {
      error "$name: a TopMetal1 obstruction reaches beyond the lane's outline, which the boundary rule takes as its edge"
    }
  }
}
set intruders 0
set shapes 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set is_via [$box isVia]
      if {$is_via} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "TopMetal1" && [[$via getTopLayer] getName] ne "TopMetal1"} {
          continue
        }
      } elseif {[$box getTechLayer] ne $strap_layer} {
        continue
      }
      foreach lane $lanes {
        lassign $lane name outline pins
        set x_min [expr {max([$box xMin], [$outline xMin])}]
        set x_max [expr {min([$box xMax], [$outline xMax])}]
        set y_min [expr {max([$box yMin], [$outline yMin])}]
        set y_max [expr {min([$box yMax], [$outline yMax])}]
        if {$x_min >= $x_max || $y_min >= $y_max} {
          continue
        }
        incr shapes
        set held 0
        foreach pin $pins {
          lassign $pin pin_net pin_x_min pin_y_min pin_x_max pin_y_max
          if {$pin_net ne $net_name || $x_min < $pin_x_min || $x_max > $pin_x_max} {
            continue
          }
          if {$is_via ? ($y_min >= $pin_y_min && $y_max <= $pin_y_max)
                      : ([$box yMax] > $pin_y_min && [$box yMin] < $pin_y_max)} {
            set held 1
            break
          }
        }
        if {!$held} {
          incr intruders
          puts [format "boundary: %s %s (%.3f %.3f) to (%.3f %.3f) um enters %s off its %s strap pins" \
                  $net_name [expr {$is_via ? "via" : "wire"}] [expr {[$box xMin] / double($dbu)}] \
                  [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                  [expr {[$box yMax] / double($dbu)}] $name $net_name]
        }
      }
    }
  }
}
puts "boundary: $shapes TopMetal1 supply shapes enter a lane's outline, $intruders of them off its strap pins"
if {$intruders > 0} {
  error "$intruders TopMetal1 supply shapes enter a lane's outline off its strap pins"
}

save_stage 2_2_pdn
