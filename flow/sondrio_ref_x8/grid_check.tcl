source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl

# static drop of the placed top, fed at its taps, to judge the grid before routing
load_stage 3_2_place
set block [ord::get_db_block]

# clock trunk buffers
# the tree stage builds the trunk, so its drivers stand in here at their sites, each drawing C V f of its
# net with a third more for its own switching, on the strip's and the channels' rails
set trunk [trunk_route]
set frequency [expr {1e9 / 8.474}]
set trunk_power [dict create]
proc trunk_buffer {name location load_pf} {
  global block trunk_power supply_voltage frequency
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $location {expr {round($value * $dbu)}}] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_buffer] $name]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]} {
      set site [[$row getSite] getWidth]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}] [$box yMin]
      break
    }
  }
  $inst setPlacementStatus PLACED
  dict set trunk_power $name [expr {1.33 * $load_pf * 1e-12 * $supply_voltage ** 2 * $frequency}]
}
lassign [dict get $trunk root] root_x root_y
set column_x [dict get $trunk column_x]
set lane_pin_pf [dict get $trunk_loads lane_pin]
set wire_pf [dict get $trunk_loads wire_per_mm]
trunk_buffer clk_trunk_root_buffer [list $root_x $root_y] [expr {2 * [dict get $trunk_loads buffer_input]}]
foreach tap [dict get $trunk taps] arm {north south} {
  lassign $tap tap_x channel_y
  set length [expr {(abs($channel_y - $root_y) + abs($tap_x - $root_x)) / 1000.0}]
  trunk_buffer clk_arm_${arm}_buffer [list $root_x $root_y] [expr {$length * $wire_pf + [dict get $trunk_loads buffer_input]}]
  trunk_buffer clk_tap_${arm}_buffer [list $tap_x $channel_y] [expr {2 * $lane_pin_pf}]
}
global_connect
estimate_parasitics -placement

# power
# each lane at the lane's figure, and the top's own cells from the workload's toggle counts
set lane_power $::env(LANE_POWER_MW)
set lanes [insts_of $lane_cell]
set lane_names [lmap lane $lanes {$lane getName}]
set scene [lindex [get_scenes *] 0]

# read_saif stops on the flat netlist's names, which hold the hierarchy divider, so each net of the bench's
# dut is set on its driver from the gate-level run's toggle counts instead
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

set own [dict create]
read_net_activity $::env(ACTIVITY_FILE) sondrio_tb/dut
report_activity_annotation > $report_dir/grid.activity.rpt

# placement has no tree, so each clock gate's output carries its whole load; the gates count as part of the
# tree, whose power is spread over the flops by their clock activity at the routed lane's energy per edge
set clock_edges 0.0
foreach inst [get_cells *] {
  set name [[sta::sta_to_db_inst $inst] getName]
  if {$name in $lane_names || [dict exists $trunk_power $name]} {
    continue
  }
  if {[string match sg13g2_slgcp* [get_property $inst ref_name]]} {
    dict set own $name 0.0
    continue
  }
  set power [lindex [sta::instance_power $inst $scene] 3]
  set clock_pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == CLK"]
  if {$clock_pin ne ""} {
    set density [lindex [get_property $clock_pin activity] 0]
    set power [expr {$power + $density * $clock_tree_energy_fj * 1e-15}]
    set clock_edges [expr {$clock_edges + $density}]
  }
  dict set own $name $power
}
set top_power [expr {1e3 * [tcl::mathop::+ {*}[dict values $own]]}]
set source [format "workload, tree estimate %.3f mW" [expr {$clock_edges * $clock_tree_energy_fj * 1e-12}]]
dict for {name power} $own {
  set_pdnsim_inst_power -inst $name -power $power
}
foreach lane $lane_names {
  set_pdnsim_inst_power -inst $lane -power [expr {$lane_power * 1e-3}]
}
dict for {name power} $trunk_power {
  set_pdnsim_inst_power -inst $name -power $power
}
set total [expr {4 * $lane_power + $top_power + 1e3 * [tcl::mathop::+ {*}[dict values $trunk_power]]}]
puts [format "power: %.2f mW in all, lanes 4 x %.2f mW, top %.2f mW (%s), trunk %.3f mW" \
        $total $lane_power $top_power $source [expr {1e3 * [tcl::mathop::+ {*}[dict values $trunk_power]]}]]

# drop and segment currents
set grid_dir $build_dir/grid
file mkdir $grid_dir/ir $grid_dir/layout
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $grid_dir/ir/$net.voltage.csv \
    -enable_em -em_outfile $grid_dir/ir/$net.current.csv -error_file $grid_dir/ir/$net.errors.rpt
}
# the current-density script reads the shapes from this copy, trunk buffers included
write_db $grid_dir/layout/final.odb

# picture of the grid and its taps
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Layers/TopMetal2" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Nets/Signal" visible false
save_image -resolution 4 $report_dir/grid.png
