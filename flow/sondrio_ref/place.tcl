source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl

if {$::env(PLACE_STEP) eq "global"} {
  load_stage 2_2_pdn
  set_dont_use $dont_use_cells
  set_routing_layers -signal $routing_layers
  set_global_routing_layer_adjustment $routing_layers 0.3

  # pins follow the logic
  global_placement -skip_io -density $place_density
  constrain_pins
  place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.84

  global_placement -density $place_density -timing_driven -routability_driven

  # scan chains by placement
  source $flow_dir/common/scan.tcl
  stitch_scan_chains $scan_chains $scan_excluded $report_dir/3_1_gpl.chains.rpt
  save_stage 3_1_gpl

  check_constraints 3_1_gpl
  exit
}

load_stage 3_1_gpl
set_dont_use $dont_use_cells

# the test ports and the BIST mode bit are left free here, so that repair buffers their nets and times the shift paths
unset_case_analysis [get_ports {scan_en test_mode}]
set mode_flop [get_cells -of_objects [get_pins -of_objects [get_nets u_top_mbist.u_mode_sync.stage1] -filter "lib_pin_name == D"]]
unset_case_analysis [get_pins -of_objects $mode_flop -filter "lib_pin_name == Q"]
set_routing_layers -signal $routing_layers
set_global_routing_layer_adjustment $routing_layers 0.3

# electrical repair
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
buffer_ports

# the lanes' chain outputs cross the top on nets that the functional modes hold constant, which
# buffer_ports leaves alone, so each gets its port buffer here
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${name}_port_buffer]
  $buffer setLocation [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]
  $buffer setPlacementStatus PLACED
  $bterm disconnect
  # the port's net takes the port's name and the chain's net a new one, since a netlist makes a port and
  # a net of one name the same wire (run 34's netlist looped each buffer onto its own output)
  $net rename ${name}_chain
  set port_net [odb::dbNet_create $block [$bterm getName]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  $bterm connect $port_net
}
estimate_parasitics -placement
repair_design

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 3_2_place

# reports in the functional mode
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage 3_2_place
save_picture 3_2_place
