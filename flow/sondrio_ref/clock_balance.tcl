# Clock branches of the top: their sinks, their arrivals and their balance by delay cells.
# The tree stage balances them on placement estimates; the repair stage balances them again on each
# extraction, since the east branch's 4 mm of wire are estimated up to 1.2 ns off before routing.
# The file is also the top's hook in the shared repair stage (see the end: design repair after timing repair).

# the register arrivals come from the sign-off helper's clock_arrival procedures
source /opt/signoff/sdc.tcl

# the result registers launch onto the east edge's output budget, which counts from the clk pin, so their
# branch is kept this much earlier than the others, inside the port skew of 0.5 ns at port registers
set ::results_lead 0.35e-9
# a group within this of its target is left alone
set ::balance_tolerance 0.05e-9
# delay cells and their nominal slow-corner delays, where no such cell has been measured yet
set ::delay_cells [dict create sg13g2_dlygate4sd3_1 0.60e-9 sg13g2_buf_2 0.11e-9]

# the buffer takes the name of the net it drives, with a suffix, since a netlist cannot give both one name
proc add_buffer {name master location input_net} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] ${name}_buffer]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create [ord::get_db_block] $name]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# the timer names instances without the database's escapes
proc timer_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# clock latency at a pin, midway between early and late, at one corner
proc pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]
}

# the buffer that heads each group of sinks: the top's branches, and the two trunk taps for the lanes
proc group_heads {group} {
  if {$group eq "lanes"} {
    return {clk_tap_north_buffer clk_tap_south_buffer}
  }
  return [list clk_top_${group}_buffer]
}

proc lead_of {group} {
  return [expr {$group eq "results" ? $::results_lead : 0.0}]
}

# the sinks under a branch head: register clock pins and macro clock pins, found through the tree's
# buffers, inverters and clock gates
proc branch_sinks {head} {
  set inst [[ord::get_db_block] findInst $head]
  set queue [list [[$inst findITerm X] getNet]]
  set sinks {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set output NULL
      foreach name {X Y GCLK} {
        set output [$sink findITerm $name]
        if {$output ne "NULL"} {
          break
        }
      }
      if {$output ne "NULL"} {
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# slow-corner arrival of each group: the mean over its registers and macro clock pins; the lanes count
# with their clock pins' mean arrival plus the lane's own insertion delay from its timing view
proc group_arrivals {groups} {
  set registers [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set registers [sta::get_full_name [$pin instance]] [dict get $corners slow]
  }
  set arrivals [dict create]
  foreach group $groups {
    if {$group eq "lanes"} {
      set sum 0.0
      foreach lane $::lanes {
        set sum [expr {$sum + [pin_arrival [$lane getName]/clk slow]}]
      }
      dict set arrivals lanes [expr {$sum / [llength $::lanes] + $::lane_insertion}]
      continue
    }
    set sum 0.0
    set count 0
    foreach iterm [branch_sinks [lindex [group_heads $group] 0]] {
      set name [timer_name [$iterm getInst]]
      if {[dict exists $registers $name]} {
        set sum [expr {$sum + [dict get $registers $name]}]
      } else {
        set sum [expr {$sum + [pin_arrival $name/[[$iterm getMTerm] getName] slow]}]
      }
      incr count
    }
    if {!$count} {
      error "clock branch $group has no sink"
    }
    dict set arrivals $group [expr {$sum / $count}]
  }
  return $arrivals
}

# the delay cells in front of a head, nearest first, each with its slow-corner delay
proc delay_chain {head} {
  set chain {}
  set inst [[ord::get_db_block] findInst $head]
  while 1 {
    set driver NULL
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match ${head}_delay_*_buffer [$driver getName]]} {
      return $chain
    }
    set name [$driver getName]
    lappend chain [list $name [[$driver getMaster] getName] \
                     [expr {[pin_arrival $name/X slow] - [pin_arrival $name/A slow]}]]
    set inst $driver
  }
}

proc insert_delay {head master tag} {
  set block [ord::get_db_block]
  set input [[$block findInst $head] findITerm A]
  set index 1
  while {[$block findInst ${head}_delay_${tag}_${index}_buffer] ne "NULL"} {
    incr index
  }
  set delayed [add_buffer ${head}_delay_${tag}_$index $master [[$block findInst $head] getLocation] [$input getNet]]
  move_loads [list $input] $delayed
  if {[string match clk_tap_* $head]} {
    assign_ndr -ndr trunk -net [$delayed getName]
  }
}

proc remove_delay {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  foreach iterm $loads {
    $iterm connect $input_net
  }
}

# One balancing pass. Each group's target is the earliest arrival that every group can reach by
# removing delay cells; a group then sheds the cells it is late by and takes cells for what it is early
# by, long delay cells first and short buffers for the rest. Returns the number of cells changed.
proc balance_groups {groups tag report} {
  set arrivals [group_arrivals $groups]
  set measured [dict create]
  set chains [dict create]
  set target 0.0
  foreach group $groups {
    set chain [delay_chain [lindex [group_heads $group] 0]]
    dict set chains $group $chain
    set removable 0.0
    foreach cell $chain {
      lassign $cell name master delay
      set removable [expr {$removable + $delay}]
      dict lappend measured $master $delay
    }
    set target [expr {max($target, [dict get $arrivals $group] + [lead_of $group] - $removable)}]
  }
  set nominal [dict create]
  dict for {master delay} $::delay_cells {
    dict set nominal $master [expr {[dict exists $measured $master]
      ? [tcl::mathop::+ {*}[dict get $measured $master]] / [llength [dict get $measured $master]] : $delay}]
  }
  puts $report "$tag: target [format %.3f [expr {$target * 1e9}]] ns, results [format %.3f [expr {($target - $::results_lead) * 1e9}]] ns"
  set changed 0
  foreach group $groups {
    set arrival [expr {[dict get $arrivals $group] + [lead_of $group]}]
    set gap [expr {$target - $arrival}]
    set line [format "  %-10s %.3f ns, gap %+.3f ns" $group [expr {([dict get $arrivals $group]) * 1e9}] [expr {$gap * 1e9}]]
    if {abs($gap) < $::balance_tolerance} {
      puts $report $line
      continue
    }
    set removed {}
    if {$gap < 0} {
      # while late, the shortest cell that covers what is left, or else the longest; an overshoot is
      # made up by short buffers below
      set late [expr {-$gap}]
      set chain [lsort -real -increasing -index 2 [dict get $chains $group]]
      while {$late > $::balance_tolerance && [llength $chain]} {
        set pick [expr {[llength $chain] - 1}]
        for {set i 0} {$i < [llength $chain]} {incr i} {
          if {[lindex $chain $i 2] >= $late - $::balance_tolerance} {
            set pick $i
            break
          }
        }
        lassign [lindex $chain $pick] name master delay
        set chain [lreplace $chain $pick $pick]
        lappend removed $master
        set late [expr {$late - $delay}]
        foreach head [group_heads $group] {
          # both taps carry the same chain, so the other tap's cell at the same place goes too
          remove_delay [string map [list [lindex [group_heads $group] 0] $head] $name]
        }
        incr changed
      }
      set gap [expr {-$late}]
    }
    set added {}
    foreach master {sg13g2_dlygate4sd3_1 sg13g2_buf_2} {
      set delay [dict get $nominal $master]
      while {$gap > $delay - $::balance_tolerance} {
        foreach head [group_heads $group] {
          insert_delay $head $master $tag
        }
        lappend added $master
        set gap [expr {$gap - $delay}]
        incr changed
      }
    }
    puts $report "$line; removed [llength $removed], added [llength $added] ([join $added])"
  }
  flush $report
  return $changed
}

# the largest gap between a group and its target, with targets as in balance_groups without removals
proc balance_spread {groups} {
  set arrivals [group_arrivals $groups]
  set values {}
  foreach group $groups {
    lappend values [expr {[dict get $arrivals $group] + [lead_of $group]}]
  }
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# the repair stage's entry points
proc clock_groups {} {
  set groups {}
  foreach group {west east results gates map_north map_south} {
    if {[[ord::get_db_block] findInst clk_top_${group}_buffer] ne "NULL"} {
      lappend groups $group
    }
  }
  return [concat $groups lanes]
}

proc lane_setup {} {
  set ::lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::lane_cell} {
      lappend ::lanes $inst
    }
  }
  set file [open $::env(LANE_INSERTION)]
  set ::lane_insertion [expr {[string trim [read $file]] * 1e-9}]
  close $file
}

proc branches_balanced {} {
  lane_setup
  return [expr {[balance_spread [clock_groups]] < 2 * $::balance_tolerance}]
}

proc balance_clock_branches {tag} {
  lane_setup
  set report [open $::report_dir/5_3_eco.balance.rpt a]
  set changed [balance_groups [clock_groups] $tag $report]
  close $report
  return $changed
}

# Timing repair can leave a driver over the kit's fanout limit of 8: run 32 ended with four register
# and buffer outputs at fanouts of 9 to 12, none of them over the limit before the repairs on global
# and extracted routes. The design repair that honours the limit runs ahead of timing repair in the
# shared repair stage, so at this level every timing repair is followed by a design repair.
if {[info commands repair_timing_unbounded] eq ""} {
  rename repair_timing repair_timing_unbounded
  proc repair_timing {args} {
    repair_timing_unbounded {*}$args
    repair_design -slew_margin 30 -cap_margin 20
  }
}
