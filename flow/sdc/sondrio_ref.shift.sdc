set period 40.0

create_clock -name clk -period $period [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
create_clock -name tck -period 100.0 [get_ports tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# scan shift bypasses the reset synchronizers and selects the scan multiplexers
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free and timed from its port like the chain inputs, both to the scan flip-flops'
# enables and clock gates and through the lanes' gated chain outputs

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# every port budget counts from its clock's pin edge
# die vectors and results, since shift has no stream budget of its own
set_input_delay -clock clk -max [expr {0.40 * $period}] [get_ports dv_*]
set_input_delay -clock clk -min 0 [get_ports dv_*]
set_output_delay -clock clk -max [expr {0.40 * $period}] [get_ports res_*]
set_output_delay -clock clk -min 0 [get_ports res_*]

# register port, north edge, against the cfg_clk pin
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay -clock cfg_clk -max 16.0 $cfg_inputs
set_input_delay -clock cfg_clk -min 0 $cfg_inputs
set_output_delay -clock cfg_clk -max 16.0 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay -clock cfg_clk -min 0 [get_ports {cfg_ack cfg_rdata*}]

# jtag, north edge, against the tck pin
set_input_delay -clock tck -max 40.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 40.0 [get_ports tdo]
set_output_delay -clock tck -min 0 [get_ports tdo]

# scan, south edge, against the clock pins (bit 21 is the cfg_clk chain)
set clk_chains {}
set clk_chain_ends {}
for {set chain 0} {$chain < 21} {incr chain} {
  lappend clk_chains "scan_in\[$chain\]"
  lappend clk_chain_ends "scan_out\[$chain\]"
}
# scan_en reaches the cfg_clk chain too, from the same clk budget
set_input_delay -clock clk -max [expr {0.40 * $period}] [get_ports scan_en]
set_input_delay -clock clk -min 0 [get_ports scan_en]
set_input_delay -clock clk -max [expr {0.40 * $period}] [get_ports $clk_chains]
set_input_delay -clock clk -min 0 [get_ports $clk_chains]
set_input_delay -clock cfg_clk -max 16.0 [get_ports {scan_in[21]}]
set_input_delay -clock cfg_clk -min 0 [get_ports {scan_in[21]}]
set_output_delay -clock clk -max [expr {0.40 * $period}] [get_ports $clk_chain_ends]
set_output_delay -clock clk -min 0 [get_ports $clk_chain_ends]
set_output_delay -clock cfg_clk -max 16.0 [get_ports {scan_out[21]}]
set_output_delay -clock cfg_clk -min 0 [get_ports {scan_out[21]}]

# crossings and asynchronous inputs
set crossing_limit 8.474

# resets assert asynchronously and release through two-flop synchronizers in the domains that they clear
set_max_delay $crossing_limit -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n trst_n}]

# register request into clk, through its two-flop synchronizer
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_cells u_cfg_port.u_request_sync.stage1*]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_cells u_cfg_port.u_request_sync.stage1*]

set request_fields [get_cells {u_cfg_port.request_write* u_cfg_port.request_addr* u_cfg_port.request_wdata*}]
set access_fields [get_cells {u_cfg_port.access_write* u_cfg_port.access_addr* u_cfg_port.access_wdata*}]
# the request fields are loaded in cfg_clk when the request rises and held until the next one,
# and clk copies them only once the synchronized request is seen, two or more clk cycles later
set_max_delay $crossing_limit -ignore_clock_latency -from $request_fields -to $access_fields
set_false_path -hold -from $request_fields -to $access_fields

# acknowledge into cfg_clk, and the read data that it qualifies, held in clk until the next request
# from the clk registers alone, since scan_en, timed against clk here, reaches the read data flops' scan enables
# and is timed there as any other path of the cfg_clk chain
set ack_sources [all_registers -clock clk]
set_max_delay $crossing_limit -ignore_clock_latency -from $ack_sources -to [get_cells {u_cfg_port.u_ack_sync.stage1* u_cfg_port.cfg_rdata*}]
set_false_path -hold -from $ack_sources -to [get_cells {u_cfg_port.u_ack_sync.stage1* u_cfg_port.cfg_rdata*}]

# MBIST start and mode from the TAP into clk, static while the engines sample them
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks tck] -to [get_cells {u_top_mbist.u_start_sync.stage1* u_top_mbist.u_mode_sync.stage1*}]
set_false_path -hold -from [get_clocks tck] -to [get_cells {u_top_mbist.u_start_sync.stage1* u_top_mbist.u_mode_sync.stage1*}]

# MBIST done and fail back into tck, static once the test has ended
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks clk] -to [get_cells {u_top_mbist.u_done_sync.stage1* u_top_mbist.fail_sync*stage1*}]
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_top_mbist.u_done_sync.stage1* u_top_mbist.fail_sync*stage1*}]
