# last electrical repair on the repaired lane (common_x8/repair.tcl)
set ::env(CORNERS) {slow typ fast}
source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common_x8/repair.tcl

# a buffer at each input pin whose net reaches a load more than 150 um away
# timing repair removes the placement stage's port buffers, and on the first lane of the mended RTL rst_n then
# reached its first buffer through 700 um of wire (176 fF at the pin), which no top-level buffer drives within
# the budget's 0.17 ns at the fast corner (RSZ-0090 at the top's tree stage); don't-touch port buffers stop
# hold repair instead (RSZ-3009)
set pin_buffer_reach 150.0
proc level_buffers {} {
  set block [ord::get_db_block]
  set reach [expr {$::pin_buffer_reach * [$block getDbUnitsPerMicron]}]
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set far 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
        set far 1
      }
    }
    if {$far} {
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name pin_buffer_[incr buffered]
    }
  }
  puts "electrical: $buffered input pins given a buffer beside the pin"
}

electrical_stage {scan_en bist_mode}
