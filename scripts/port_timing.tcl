# usage: the variables of flat_timing.tcl with one mode and corner, and
#        PORT_GROUPS="dv_in=dv_* cfg_out=cfg_ack,cfg_rdata*" [PORT_CLOCK=clk] sta -no_init -threads 1 -exit scripts/port_timing.tcl

if {![info exists ::flat_linked]} {
  set ::flat_read_only 1
  source [file join [file dirname [info script]] flat_timing.tcl]
}

# worst setup and hold of each port group
foreach entry [env_value PORT_GROUPS] {
  if {![regexp {^(\w+)=(.+)$} $entry -> group patterns]} {
    error "port_timing: PORT_GROUPS entry $entry is not NAME=PATTERN,PATTERN"
  }
  set ports {}
  foreach pattern [split $patterns ,] {
    set found [get_ports -quiet $pattern]
    if {[llength $found] == 0} {
      puts "pattern $group $pattern matches nothing"
    }
    set ports [concat $ports $found]
  }
  if {[llength $ports] == 0} {
    continue
  }
  set direction [lsort -unique [lmap port $ports {get_property $port direction}]]
  if {[llength $direction] != 1} {
    error "port_timing: group $group mixes [join $direction { and }] ports"
  }
  puts "ports $group [llength $ports] $direction"

  if {$direction eq "input"} {
    set ends [find_timing_paths -path_delay min_max -from $ports -group_path_count 1000000 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -path_delay min_max -to $ports -group_path_count 1000000 -endpoint_path_count 1]
  }
  set counts {max 0 min 0}
  set worst_ends {max "" min ""}
  foreach end $ends {
    set side [$end min_max]
    dict incr counts $side
    if {[dict get $worst_ends $side] eq "" || [$end slack] < [[dict get $worst_ends $side] slack]} {
      dict set worst_ends $side $end
    }
  }
  foreach {side check} {max setup min hold} {
    set end [dict get $worst_ends $side]
    if {$end eq ""} {
      puts "group $group $check none"
      continue
    }
    set start [get_full_name [[[$end path] start_path] pin]]
    set clock [$end target_clk]
    set clock_name [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
    puts "group $group $check [ns [$end slack]] ends [dict get $counts $side] from $start to [get_full_name [$end pin]] clock $clock_name"
  }
}

# clock pin load and transition, and the clock at the first buffers behind each lane's pin
if {[info exists ::env(PORT_CLOCK)] && $::env(PORT_CLOCK) ne ""} {
  set clock_port [get_ports $::env(PORT_CLOCK)]
  set clock_net [get_nets -quiet $::env(PORT_CLOCK)]
  if {$clock_port eq "" || $clock_net eq ""} {
    error "port_timing: no port and net $::env(PORT_CLOCK)"
  }
  set scene [sta::cmd_scene]
  set load {}
  foreach quantity {pin_capacitance wire_capacitance} {
    foreach min_max {min max} {
      lappend load [format %.3f [expr {[$clock_net $quantity $scene $min_max] * 1e15}]]
    }
  }
  puts "clkport $::env(PORT_CLOCK) pin_ff [lrange $load 0 1] wire_ff [lrange $load 2 3]"
  report_net -digits 5 $::env(PORT_CLOCK)
  puts [format "clkport %s slew_ns rise %.4f fall %.4f" $::env(PORT_CLOCK) \
    [get_property $clock_port slew_max_rise] [get_property $clock_port slew_max_fall]]

  foreach instance $block_instances {
    set loads 0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$::env(PORT_CLOCK)]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
        continue
      }
      incr loads
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      puts [format "lanepin %s %s %s early_ns %.4f late_ns %.4f mean_ns %.4f slew_ns %.4f" $instance [get_full_name $pin] \
        [get_property [get_cells -of_objects $pin] ref_name] $early $late [expr {($early + $late) / 2.0}] \
        [get_property $pin slew_max_rise]]
    }
    if {$loads == 0} {
      error "port_timing: nothing loads $instance/$::env(PORT_CLOCK)"
    }
  }
}
puts "port timing done"
