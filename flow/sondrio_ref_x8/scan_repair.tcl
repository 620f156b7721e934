# Sign-off's own budgets for the scan paths, in a session at the functional period with the test inputs free.
# Mode shift times scan_en from 16 ns of its 40 ns cycle, through the lanes' gated chain outputs too, which
# the functional constraints hold at 0; mode func times the chain inputs into the lanes at the functional
# period. The repair stages took two functional cycles for both (relax_lane_scan_paths), which left their
# hold cells 1.3 ns over at the fast corner, scan_en 2.298 ns short of mode shift's 24 ns at scan_out[14]
# and scan_in[5] 1.171 ns short in func at u_lane1/scan_in[0] (5_4_eco of run 144).
proc shift_budgets {} {
  set shift_period 40.0
  set shift_delay [expr {0.40 * $shift_period}]
  set period [get_property [get_clocks clk] period]

  # out of the lanes' chains
  # three functional cycles stand for mode shift's 40 ns, which times these paths alone
  set lane_chain_outputs [get_pins -of_objects [get_cells -filter "ref_name == sondrio_lane" *] -filter "lib_pin_name =~ scan_out*"]
  unset_case_analysis $lane_chain_outputs
  set_multicycle_path -setup 3 -through $lane_chain_outputs
  set_multicycle_path -hold 2 -through $lane_chain_outputs

  # scan_en
  # mode shift's input delay, and its cycle as a path delay to every register and chain output
  set_input_delay -clock clk -max $shift_delay [get_ports scan_en]
  set_input_delay -clock clk -min 0 [get_ports scan_en]
  set_max_delay $shift_period -from [get_ports scan_en] -to [get_clocks {clk cfg_clk}]
  set clk_chain_ends [delete_from_list [get_ports scan_out*] [get_ports {scan_out[21]}]]
  set_max_delay [expr {$shift_period - $shift_delay + 0.40 * $period}] -from [get_ports scan_en] -to $clk_chain_ends
  set_min_delay 0 -from [get_ports scan_en] -to [get_clocks cfg_clk]
}

# Delay cells on the lanes' chain and scan-enable inputs are taken out, the one with the most hold slack at its
# output first, while that slack stays above the cell's allowance and the margin, on paths short of the given
# setup slack. The slack at a cell's output is the least over every path through it, so a cell on the scan_en
# tree goes only where the top's own scan enables behind it keep their hold too.
proc trim_scan_hold_cells {setup_limit hold_margin cell_allowance} {
  set lane_inputs [get_pins -of_objects [get_cells -filter "ref_name == sondrio_lane" *] \
    -filter "direction == input && lib_pin_name =~ scan_*"]
  set removed 0
  while {1} {
    set best ""
    set best_slack [expr {$hold_margin + $cell_allowance}]
    foreach cell [get_fanin -to $lane_inputs -only_cells -flat] {
      if {![string match sg13g2_dlygate* [get_property $cell ref_name]]} {
        continue
      }
      set output [get_pins -of_objects $cell -filter "direction == output"]
      if {[get_property $output slack_max] >= $setup_limit} {
        continue
      }
      set slack [get_property $output slack_min]
      if {$slack > $best_slack} {
        set best $cell
        set best_slack $slack
      }
    }
    if {$best eq ""} {
      break
    }
    puts "scan trim: [get_full_name $best] ([get_property $best ref_name]) at [format %.3f $best_slack] ns of hold"
    # remove_buffers strips every buffer when its argument matches nothing, so the count is checked
    set before [llength [[ord::get_db_block] getInsts]]
    remove_buffers [list [get_full_name $best]]
    if {[llength [[ord::get_db_block] getInsts]] != $before - 1} {
      error "scan trim: removing [get_full_name $best] changed [expr {$before - [llength [[ord::get_db_block] getInsts]]}] cells"
    }
    incr removed
  }
  return $removed
}

# The lanes' scan enables leave the scan_en tree at the port, on a buffer of their own. At the fast corner the
# top's scan flip-flops see the clock about 1.5 ns after the pin and the lanes' clock pins about 0.4 ns after it,
# and on one tree the top's hold delay lay ahead of the lanes too (8.1 ns at the slow corner ahead of
# u_lane2/scan_en in run 144); hold repair then gives the lanes' branch only the delay that their own hold
# asks for (about 2.4 ns at the slow corner, whose hold time at the lane's scan_en is 1.52 ns).
proc split_lane_scan_enable {buffer_cell} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  set port_net [$port getNet]
  set pins {}
  foreach lane [insts_of $::lane_cell] {
    set iterm [$lane findITerm scan_en]
    $iterm disconnect
    $iterm connect $port_net
    lappend pins [get_pins [$lane getName]/scan_en]
  }
  set dbu [$block getDbUnitsPerMicron]
  set box [$port getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell $buffer_cell -net [get_nets [$port_net getName]] -load_pins $pins -location $location \
    -buffer_name scan_en_lane_buffer -net_name scan_en_lanes
  return [llength $pins]
}
