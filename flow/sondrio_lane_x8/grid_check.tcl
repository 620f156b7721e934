source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl

# static drop of the placed lane, fed over its TopMetal1 pins, to judge the grid before routing
load_stage 3_2_place
estimate_parasitics -placement

# power from the peak workload's activity on the placed netlist
# read_saif stops on the flat netlist's names, which hold the hierarchy divider, so each net of the
# bench's dut is set on its driver from the gate-level run's toggle counts instead
proc read_net_activity {file scope} {
  set channel [open $file]
  set duration 0
  set stack {}
  set nets 0
  set missed 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\(DURATION (\d+)\)} $line -> duration]} {
      set duration [expr {$duration * 1e-3}]
    } elseif {[regexp {^\s*\(INSTANCE (\S+)} $line -> name]} {
      lappend stack $name
    } elseif {[regexp {^\s*\(NET\s*$} $line]} {
      lappend stack NET
    } elseif {[regexp {^\s*\)\s*$} $line]} {
      set stack [lrange $stack 0 end-1]
    } elseif {[lindex $stack end] eq "NET" && [join [lrange $stack 0 end-1] /] eq $scope
              && [regexp {^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)} $line -> name high toggles]} {
      set name [string map {\\[ [ \\] ]} $name]
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        incr missed
        continue
      }
      set density [expr {$toggles / $duration}]
      set duty [expr {$high * 1e-3 / $duration}]
      set port [get_ports -quiet $name]
      if {$port ne "" && [get_property $port direction] eq "input"} {
        if {$name ne "clk"} {
          set_power_activity -input_ports $port -density $density -duty $duty
        }
      } else {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers]} {
          set_power_activity -pins $drivers -density $density -duty $duty
        }
      }
      incr nets
    }
  }
  close $channel
  puts "activity: $nets nets of $scope set from $file, $missed not in the database"
}
read_net_activity $::env(ACTIVITY_FILE) lane_tb/dut
report_activity_annotation > $report_dir/grid.activity.rpt
report_power -digits 5 > $report_dir/grid.power.rpt
puts [exec head -20 $report_dir/grid.power.rpt]

proc db_name {inst} {
  return [string map {[ \\[ ] \\]} [get_full_name $inst]]
}

# clock tree
# placement has no tree, and each gated clock's whole load sits on its gate, so the tree's power is
# taken from the routed lane's energy per clock pin transition and spread over the flops by their clock
# activity; a gate counts as one more sink of the tree
set scene [sta::cmd_scene]
set design_power [lindex [sta::design_power $scene] 3]
set clock_edges 0.0
set gate_power 0.0
set gates [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp*"]
foreach inst [concat [all_registers -cells -edge_triggered] $gates] {
  if {![string match sg13g2_* [get_property $inst ref_name]]
      || ([string match sg13g2_slgcp* [get_property $inst ref_name]] && [incr seen([get_full_name $inst])] > 1)} {
    continue
  }
  set density [lindex [get_property [get_pins -of_objects $inst -filter "lib_pin_name == CLK"] activity] 0]
  set share [expr {$density * $clock_tree_energy_fj * 1e-15}]
  set power [lindex [sta::instance_power $inst $scene] 3]
  if {[string match sg13g2_slgcp* [get_property $inst ref_name]]} {
    set gate_power [expr {$gate_power + $power}]
    set power 0.0
  }
  set_pdnsim_inst_power -inst [db_name $inst] -power [expr {$power + $share}]
  set clock_edges [expr {$clock_edges + $density}]
}
# the grid solver reads the gates' power from the timer, so their outputs are held still as well
foreach gate $gates {
  set_power_activity -pins [get_pins -of_objects $gate -filter "direction == output"] -density 0 -duty 0
}
set tree_power [expr {$clock_edges * $clock_tree_energy_fj * 1e-15}]
set grid_power [expr {$design_power - $gate_power + $tree_power}]
set summary [open $report_dir/grid.power.rpt a]
puts $summary [format "placed cells %.3f mW, clock gates %.3f mW, tree estimate %.3f mW (%.4g clock pin transitions a second), grid power %.3f mW" \
  [expr {$design_power * 1e3}] [expr {$gate_power * 1e3}] [expr {$tree_power * 1e3}] $clock_edges [expr {$grid_power * 1e3}]]
close $summary
puts [exec tail -1 $report_dir/grid.power.rpt]

set grid_dir $build_dir/grid
file mkdir $grid_dir/ir
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $grid_dir/ir/$net.voltage.csv \
    -enable_em -em_outfile $grid_dir/ir/$net.current.csv -error_file $grid_dir/ir/$net.errors.rpt
}
# worst drop of each net against the lane's share of the budget, the top taking 1.0%
set supply 1.2
set ir_drop_limit_pct 0.6
set drop_report [open $report_dir/grid.drop.rpt w]
set over {}
foreach net {VDD VSS} {
  set channel [open $grid_dir/ir/$net.voltage.csv]
  gets $channel
  set worst 0.0
  while {[gets $channel line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $channel
  set percent [expr {100.0 * $worst / $supply}]
  puts $drop_report [format "%s worst static drop %.3f mV, %.3f%% of %.1f V (limit %.1f%%)" $net [expr {$worst * 1e3}] $percent $supply $ir_drop_limit_pct]
  if {$percent > $ir_drop_limit_pct} {
    lappend over $net
  }
}
close $drop_report
puts [exec cat $report_dir/grid.drop.rpt]

file mkdir $grid_dir/layout
file delete $grid_dir/layout/final.odb
file link -symbolic $grid_dir/layout/final.odb [file normalize $build_dir/3_2_place.odb]

if {[llength $over]} {
  error "static drop over $ir_drop_limit_pct% on $over"
}
