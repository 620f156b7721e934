# the released top's branch balancing, whose names this level keeps
source [file dirname [info script]]/../sondrio_ref/clock_balance.tcl

# the trunk arms are held against repair, so they are opened only while the balance moves a tap's delay cells
proc set_arms_held {held} {
  foreach arm {north south} {
    set net [[ord::get_db_block] findNet clk_arm_$arm]
    if {$net ne "NULL"} {
      $net setDoNotTouch $held
    }
  }
}
foreach name {insert_delay remove_delay} {
  rename $name released_$name
  proc $name {args} [format {
    set_arms_held 0
    released_%s {*}$args
    set_arms_held 1
  } $name]
}

# the deal branch launches onto the lanes' pix_ inputs, so it follows the lanes' registers that capture from
# them, which the lane's views give apart (views.tcl), rather than the lanes' mean
proc lead_of {group} {
  switch $group {
    results {
      return $::results_lead
    }
    deal {
      return [expr {$::lane_insertion - $::lane_input_insertion}]
    }
  }
  return 0.0
}

proc clock_groups {} {
  set groups {}
  foreach group {west east results deal gates map_north map_south} {
    if {[[ord::get_db_block] findInst clk_top_${group}_buffer] ne "NULL"} {
      lappend groups $group
    }
  }
  return [concat $groups lanes]
}

rename lane_setup released_lane_setup
proc lane_setup {} {
  released_lane_setup
  set path [regsub {\.insertion$} $::env(LANE_INSERTION) .port_insertion]
  set file [open $path]
  set found ""
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "inputs"} {
      set found [lindex $line 1]
    }
  }
  close $file
  if {![string is double -strict $found]} {
    error "$path gives no arrival of the registers behind the lanes' inputs"
  }
  set ::lane_input_insertion [expr {$found * 1e-9}]
}
