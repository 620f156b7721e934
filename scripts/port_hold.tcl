# usage: the variables of flat_timing.tcl with one corner and the func SDC, and
#        [HOLD_PORTS="dv_*"] sta -no_init -threads 2 -exit scripts/port_hold.tcl

if {![info exists ::flat_linked]} {
  set ::flat_read_only 1
  source [file join [file dirname [info script]] flat_timing.tcl]
}

# delay cells of hold repair, by the repair's instance names or the kit's delay gates
proc delay_cell {instance} {
  expr {[regexp {^hold[0-9]+$} [get_name $instance]] || [string match *dly* [get_property $instance ref_name]]}
}

set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
set ports {}
foreach pattern [env_value HOLD_PORTS "dv_*"] {
  set found [get_ports -quiet $pattern]
  if {[llength $found] == 0} {
    error "port_hold: no port matches $pattern"
  }
  foreach port $found {
    if {[get_full_name $port] in $data_inputs} {
      lappend ports $port
    }
  }
}
if {[llength $ports] == 0} {
  error "port_hold: no input among [env_value HOLD_PORTS dv_*]"
}

# the hold needed at the pin is the capture's required time less the delay from the pin, which takes in the
# driver model of the SDC; without_cells is the same with the delay cells of the path taken out
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $ports] {
  set name [get_full_name $port]
  set worst ""
  foreach end [find_timing_paths -path_delay min -from $port -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    puts "unread $name"
    continue
  }

  set points [get_property $worst points]
  set pin_arrival [get_property [lindex $points 0] arrival]
  set cells 0
  set cell_delay 0.0
  set previous $pin_arrival
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && [delay_cell [get_cells -of_objects $pin]]} {
      incr cells
      set cell_delay [expr {$cell_delay + $arrival - $previous}]
    }
    set previous $arrival
  }

  set arrival [sta::time_sta_ui [$worst data_arrival_time]]
  set required [sta::time_sta_ui [$worst data_required_time]]
  set from_pin [expr {$arrival - $pin_arrival}]
  puts [format "hold %s endpoint %s slack_ns %.4f clock_ns %.4f library_hold_ns %.4f delay_cells %d cell_delay_ns %.4f at_pin_ns %.4f without_cells_ns %.4f" \
    $name [get_full_name [$worst pin]] [sta::time_sta_ui [$worst slack]] [sta::time_sta_ui [$worst target_clk_delay]] \
    [sta::time_sta_ui [$worst margin]] $cells $cell_delay [expr {$required - $from_pin}] [expr {$required - $from_pin + $cell_delay}]]
}
puts "port hold done"
