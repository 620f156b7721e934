set period 40.0

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# scan_en is left free and timed from its port like the chain inputs, both to the scan flip-flops'
# enables and clock gates and through the lanes' gated chain outputs

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set clock_mean [at_mean_arrival clk]

# deal registers, west strip
set_input_delay {*}$clock_mean -max [expr {0.40 * $period}] [get_ports pix_*]
set_input_delay {*}$clock_mean -min 0 [get_ports pix_*]

# register bank and reset, west strip
set broadcast [get_ports {tbl_* ctl_* bist_mode bist_start rst_n}]
set_input_delay {*}$clock_mean -max [expr {0.30 * $period}] $broadcast
set_input_delay {*}$clock_mean -min 0 $broadcast
set_output_delay {*}$clock_mean -max [expr {0.40 * $period}] [get_ports {bist_done bist_fail*}]
set_output_delay {*}$clock_mean -min 0 [get_ports {bist_done bist_fail*}]

# merge and scale map, east strip
set_output_delay {*}$clock_mean -max [expr {0.50 * $period}] [get_ports {out_* scale_req_*}]
set_output_delay {*}$clock_mean -min 0 [get_ports {out_* scale_req_*}]
set_input_delay {*}$clock_mean -max [expr {0.40 * $period}] [get_ports scale_rsp_*]
set_input_delay {*}$clock_mean -min 0 [get_ports scale_rsp_*]

# scan
set_input_delay {*}$clock_mean -max [expr {0.40 * $period}] [get_ports {scan_in* scan_en}]
set_input_delay {*}$clock_mean -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$clock_mean -max [expr {0.40 * $period}] [get_ports scan_out*]
set_output_delay {*}$clock_mean -min 0 [get_ports scan_out*]
