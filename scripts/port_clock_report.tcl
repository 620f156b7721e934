# usage: the variables of flat_timing.tcl with one corner and the func SDC, and
#        FLAT_PORT_GROUPS="input=pix_* result=out_*", then sta -no_init -threads 2 -exit scripts/port_clock_report.tcl
# or, after clock_report.tcl in the same session, source scripts/port_clock_report.tcl

if {[info commands active_edge] eq ""} {
  source [file join [file dirname [info script]] clock_report.tcl]
}

# arrivals of every sink that the clock report measured, by clock pin
set sink_arrival [dict create]
dict for {group entries} $groups {
  foreach entry $entries {
    dict set sink_arrival [lindex $entry 3] $entry
  }
}

proc register_clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# port registers of each block copy: those that capture from its input ports, and those that launch onto
# its result ports, each group through the combinational logic between port and register
set port_groups {}
foreach entry [env_value FLAT_PORT_GROUPS "input=pix_* result=out_*"] {
  if {![regexp {^(\w+)=(.+)$} $entry -> name patterns]} {
    error "port_clock_report: FLAT_PORT_GROUPS entry $entry is not NAME=PATTERN,PATTERN"
  }
  lappend port_groups $name [split $patterns ,]
}
set across [dict create]
foreach instance $block_instances {
  set instance_ports {}
  foreach {name patterns} $port_groups {
    set ports {}
    foreach pattern $patterns {
      set ports [concat $ports [get_pins -quiet $instance/$pattern]]
    }
    if {[llength $ports] == 0} {
      error "port_clock_report: no pin of $instance matches $patterns"
    }
    set direction [get_property [lindex $ports 0] direction]
    if {$direction eq "input"} {
      set cells [get_fanout -from $ports -endpoints_only -only_cells -flat]
    } else {
      set cells [get_fanin -to $ports -startpoints_only -only_cells -flat]
    }
    # clock gates among them pass the clock on and are no sinks of the tree
    set entries {}
    set gates 0
    foreach pin [register_clock_pins $cells] {
      set pin_name [get_full_name $pin]
      if {[string first "$instance/" $pin_name] != 0} {
        continue
      }
      if {[dict exists $sink_arrival $pin_name]} {
        lappend entries [dict get $sink_arrival $pin_name]
      } elseif {[active_edge $pin] eq ""} {
        incr gates
      } else {
        error "port_clock_report: no clock arrival at $pin_name"
      }
    }
    puts "port registers $instance $name: [llength $entries], clock gates left out $gates"
    if {[llength $entries] == 0} {
      error "port_clock_report: no register of $instance behind $patterns"
    }
    summary ${instance}_$name $entries
    dict lappend across $name {*}$entries
    set instance_ports [concat $instance_ports $entries]
  }
  summary ${instance}_ports [lsort -unique $instance_ports]
}
foreach {name patterns} $port_groups {
  summary blocks_$name [dict get $across $name]
}
puts "port clock report done"
