# The top's diodes after the antenna rounds of route_and_repair_antennas, in place of the shared
# diodes_at_gates of flow/common_x8/repair.tcl, which the eight-channel lane's stages keep as they are.
# The shared procedure puts a diode beside each gate that the report names and reroutes those nets. On the
# outline of 53% flat (run 158) its diodes beside seven named gates of the stream-in deal nets
# (u_stream_in.in_sample[15] and six more, each a long net to the deal registers) left the same nets over the
# ratio at other gates after their reroute, up to 584 against 200 at place4963/A, and the repair stage
# stopped. So the first pass puts a diode beside every gate of each net over the ratio, and a second pass
# one more beside each gate still over it; what remains after that stops the stage.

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

proc diodes_at_gates {stage tag} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  for {set pass 1} {$pass <= 2} {incr pass} {
    set violations [antenna_violations $stage]
    if {[llength $violations] == 0} {
      return
    }
    set nets [lsort -unique [lmap violation $violations {lindex $violation 0}]]

    # the gates that get a diode: in the first pass every standard-cell input on each net, in the second
    # the gates still over the ratio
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
    set gate_diodes {}
    foreach {gate net} $gates {
      set diode [odb::dbInst_create $block $diode_master ${tag}_${pass}_[llength $gate_diodes]]
      [$diode findITerm A] connect $net
      $diode setLocation {*}[$gate getLocation]
      $diode setPlacementStatus PLACED
      lappend gate_diodes $diode
    }
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $gate_diodes $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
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
    detailed_route -output_drc $::report_dir/$stage.drc.rpt -droute_end_iter 64 -verbose 1
    puts "antenna: pass $pass, [llength $gate_diodes] diodes beside the gates of [llength $nets] nets over the antenna ratio"
    check_antennas -report_file $::report_dir/$stage.antenna.rpt
  }
  if {[check_antennas] > 0} {
    error "antenna: nets over the antenna ratio remain after the gate diodes, see $::report_dir/$stage.antenna.rpt"
  }
}
