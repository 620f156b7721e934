# The top's diodes after the antenna rounds of route_and_repair_antennas, in place of the shared
# diodes_at_gates of flow/common_x8/repair.tcl, which the eight-channel lane's stages keep as they are.
# The shared procedure puts a diode beside each gate that the report names and legalizes it with every other
# cell held. On this outline the long stream-in deal nets (u_stream_in.in_sample[15] and the others that run
# to the deal registers) leave no free site near their gates, so such a diode lands tens of micrometres away
# and the gate keeps its ratio. Here each diode takes the site of the nearest logic cell within diode_reach of
# its gate that is no narrower than the diode and on no clock or wide net; that cell is placed again, and its
# nets are rerouted with the violating ones. A reroute can push other nets over the ratio, so up to
# diode_passes passes follow, each on what the last one left. The first pass gives every standard-cell input
# of each net over the ratio a diode, the later ones each gate still over it. A stage that routes every net
# again after this one may set antenna_residual_stops to 0 and take what remains; every other stage stops.
# The detailed router, routing the rerouted nets among the kept wires beside cells that moved, can keep
# minimum-area and short violations on Metal1 and stop on broken connectivity in nets that it was not given.
# So each pass also takes away the wires of every net with a shape on Metal1 or Metal2 within
# diode_clearance of a diode or of a cell that moved, and should the detailed route still stop, every signal
# wire goes and the router works from the guides just written, as the clock stage does.
set diode_reach 10.0
set diode_clearance 3.0
set diode_wide_net 32
set diode_passes 4
set antenna_residual_stops 1

# the nets and gates over the ratio in a stage's antenna report, as {net instance} pairs
proc antenna_violations {stage} {
  set violations {}
  set report [open $::report_dir/$stage.antenna.rpt]
  set net_name ""
  set inst_name ""
  foreach line [split [read $report] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      set inst_name ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst_name pin_name]} {
    } elseif {[string match *VIOLATED* $line] && $inst_name ne ""} {
      if {[lsearch -exact $violations [list $net_name $inst_name]] < 0} {
        lappend violations [list $net_name $inst_name]
      }
    }
  }
  close $report
  return $violations
}

proc find_named {kind name} {
  set block [ord::get_db_block]
  set found [$block find$kind [string map {\\ ""} $name]]
  if {$found eq "NULL"} {
    set found [$block find$kind $name]
  }
  if {$found eq "NULL"} {
    error "antenna: the report names the [string tolower $kind] $name, which the block does not hold"
  }
  return $found
}

# the names of the signal nets with a wire shape on Metal1 or Metal2, or a via that lands on one of them, within
# clearance (database units) of one of the instances: the layers of the cells' pins
proc nets_near {insts clearance} {
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                     [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
  set found {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set hit 0
    $paths begin [$net getWire]
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set level [[[$shape getTechVia] getBottomLayer] getRoutingLevel]
        } else {
          set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level > 2} {
          continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  odb::delete_dbWirePathItr $paths
  return $found
}

proc diodes_at_gates {stage tag} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  for {set pass 1} {$pass <= $::diode_passes} {incr pass} {
    set violations [antenna_violations $stage]
    if {[llength $violations] == 0} {
      return
    }
    set nets [lsort -unique [lmap violation $violations {lindex $violation 0}]]
    set violating [llength $nets]

    # the gates that get a diode: in the first pass every standard-cell input on each net, later the gates
    # still over the ratio
    set gates {}
    if {$pass == 1} {
      foreach net_name $nets {
        foreach iterm [[find_named Net $net_name] getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$iterm isInputSignal] && [$master getType] ne "BLOCK" && [$master getName] ne "sg13g2_antennanp"} {
            lappend gates $inst [$iterm getNet]
          }
        }
      }
    } else {
      foreach violation $violations {
        lassign $violation net_name inst_name
        set gate [find_named Inst $inst_name]
        if {[[$gate getMaster] getType] eq "BLOCK"} {
          puts "antenna: violation at a lane pin on $net_name, left to the check below"
          continue
        }
        lappend gates $gate [find_named Net $net_name]
      }
    }
    if {[llength $gates] == 0} {
      break
    }

    remove_fillers
    global_route -start_incremental
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($::diode_reach * $dbu)}]
    set diode_width [$diode_master getWidth]

    # the cells that may give up their site to a diode: logic cells no narrower than the diode, off the
    # clock and off wide nets
    set candidates {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getPlacementStatus] ne "PLACED" || [$master getType] ne "CORE" || [$master isSequential]
          || [string match sg13g2_slgcp* [$master getName]] || [$master getWidth] < $diode_width} {
        continue
      }
      set free 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ([$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > $::diode_wide_net)} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend candidates $inst
      }
    }

    # each diode takes the site of the nearest such cell within diode_reach of its gate, and that cell
    # is placed again; a diode without one is placed as near as the free sites allow
    set gate_diodes {}
    set givers {}
    foreach {gate net} $gates {
      set diode [odb::dbInst_create $block $diode_master ${tag}_${pass}_[llength $gate_diodes]]
      [$diode findITerm A] connect $net
      lappend gate_diodes $diode
      lassign [$gate getLocation] gx gy
      set best ""
      set best_distance $reach
      foreach inst $candidates {
        if {$inst eq $gate || [lsearch -exact $givers $inst] >= 0} {
          continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        lappend givers $best
        $diode setOrient [$best getOrient]
        $diode setLocation {*}[$best getLocation]
        $diode setPlacementStatus LOCKED
      } else {
        $diode setLocation $gx $gy
        $diode setPlacementStatus PLACED
      }
    }
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $gate_diodes $inst] < 0
          && [lsearch -exact $givers $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst [concat $held $gate_diodes] {
      $inst setPlacementStatus PLACED
    }
    foreach inst $givers {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets [$net getName]
        }
      }
    }
    set moved [llength $givers]
    set nets [lsort -unique $nets]
    set distance 0.0
    foreach {gate net} $gates diode $gate_diodes {
      lassign [$gate getLocation] gx gy
      lassign [$diode getLocation] dx dy
      set distance [expr {max($distance, hypot($gx - $dx, $gy - $dy) / $dbu)}]
    }
    puts [format "antenna: pass %d, %d cells gave up their sites, diodes at most %.1f um from their gates" \
            $pass $moved $distance]
    set near [nets_near [concat $gate_diodes $givers] [expr {round($::diode_clearance * $dbu)}]]
    set nets [lsort -unique [concat $nets $near]]
    foreach net_name $nets {
      set net [find_named Net $net_name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    guide_trunk
    filler_placement {sg13g2_fill_1 sg13g2_fill_2}
    global_connect
    puts "antenna: pass $pass, [llength $gate_diodes] diodes beside the gates of $violating nets over the antenna ratio,\
          [llength $nets] nets rerouted, [llength $near] of them for their wires near the moved cells"
    if {[catch {detailed_route -output_drc $::report_dir/$stage.drc.rpt -droute_end_iter 64 -verbose 1} message]} {
      puts "antenna: pass $pass, the detailed route stopped ($message); every signal wire goes and the router\
            works from the guides"
      remove_fillers
      destroy_signal_wires
      guide_trunk
      filler_placement {sg13g2_fill_1 sg13g2_fill_2}
      global_connect
      detailed_route -output_drc $::report_dir/$stage.drc.rpt -droute_end_iter 64 -verbose 1
    }
    check_antennas -report_file $::report_dir/$stage.antenna.rpt
  }
  set remaining [check_antennas]
  if {$remaining > 0 && $::antenna_residual_stops} {
    error "antenna: nets over the antenna ratio remain after the gate diodes, see $::report_dir/$stage.antenna.rpt"
  } elseif {$remaining > 0} {
    puts "antenna: $remaining nets over the antenna ratio after $::diode_passes passes, left to the next stage's reroute\
          (see $::report_dir/$stage.antenna.rpt)"
  }
}
