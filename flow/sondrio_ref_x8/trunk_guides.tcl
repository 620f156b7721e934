# the arms of the clock trunk on their planned path: from the root's buffers on Metal5 to the TopMetal1
# column in the west strip, along it to the channel, and on Metal5 along the channel to the tap, in
# global-routing cells, with via stacks at both ends; the global router would take Metal2 and Metal3
proc trunk_guides {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  lappend xs [[$block getDieArea] xMax]
  lappend ys [[$block getDieArea] yMax]
  proc cell_index {edges value} {
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
      if {$value < [lindex $edges [expr {$i + 1}]]} {
        return $i
      }
    }
    error "trunk guide point $value outside the grid"
  }
  proc guide {net layer via column_range row_range} {
    upvar xs xs ys ys tech tech
    set first_column [tcl::mathfunc::min {*}$column_range]
    set last_column [tcl::mathfunc::max {*}$column_range]
    set first_row [tcl::mathfunc::min {*}$row_range]
    set last_row [tcl::mathfunc::max {*}$row_range]
    set box [odb::Rect]
    $box init [lindex $xs $first_column] [lindex $ys $first_row] \
      [lindex $xs [expr {$last_column + 1}]] [lindex $ys [expr {$last_row + 1}]]
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0
  }
  set column [cell_index $xs [expr {round([dict get [trunk_route] column_x] * $dbu)}]]
  foreach arm {north south} {
    set net [$block findNet clk_arm_$arm]
    set ends {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend ends [list [expr {[$iterm isOutputSignal] ? 0 : 1}] \
                      [cell_index $xs [expr {([$box xMin] + [$box xMax]) / 2}]] \
                      [cell_index $ys [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set ends [lsort -index 0 $ends]
    lassign [lindex $ends 0] -> start_column start_row
    set end_row [lindex $ends 1 2]
    set end_columns {}
    foreach end [lrange $ends 1 end] {
      if {[lindex $end 2] != $end_row} {
        error "the loads of trunk arm $arm lie in more than one row of routing cells"
      }
      lappend end_columns [lindex $end 1]
    }
    $net clearGuides
    foreach {layer via} {Metal1 Metal2 Metal2 Metal3 Metal3 Metal4 Metal4 Metal5} {
      foreach end $ends {
        lassign $end -> end_column row
        [guide $net $layer $via $end_column $row] setIsConnectedToTerm [expr {$layer eq "Metal1"}]
      }
    }
    # the arms leave the root buffers a few um apart and turn up and down the same column, where their
    # TopMetal1 line ends need 6.56 um; in runs 84 and 90 the south arm dropped 3.4 um to Metal4 there, so
    # it steps one row down at its buffer's pin and climbs a row lower
    set run_row [expr {$arm eq "south" ? $start_row - 1 : $start_row}]
    if {$run_row != $start_row} {
      foreach {layer via} {Metal4 Metal5 Metal5 Metal5} {
        guide $net $layer $via $start_column [list $run_row $start_row]
      }
    }
    guide $net Metal5 Metal5 [list $start_column $column] $run_row
    guide $net Metal5 TopMetal1 $column $run_row
    guide $net TopMetal1 TopMetal1 $column [list $run_row $end_row]
    guide $net Metal5 TopMetal1 $column $end_row
    guide $net Metal5 Metal5 [list $column {*}$end_columns] $end_row
  }
}
