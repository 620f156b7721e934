# eight-channel lane, mode shift: the released lane's clock, modes and port budgets, with the drivers and
# loads of the lane boundary budget (constraints document, section Lane boundary budget)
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

# boundary budget
# clk comes from a trunk tap buffer of the top, whose transition at the lane pin (0.167 ns at the slow
# corner in release 2.0) the strongest mid-size buffer gives into the lane's clock input
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
# each data input is timed at no faster a transition than the budget allows at the pin: a sg13g2_buf_1
# through 80 fF of top-level wire, at least 0.41, 0.25 and 0.17 ns at the slow, typical and fast corners;
# hold takes the fastest that the top can give, a sg13g2_buf_8 at the pin
set data_inputs [all_inputs -no_clocks]
set_driving_cell -max -lib_cell sg13g2_buf_1 -pin X $data_inputs
set_driving_cell -min -lib_cell sg13g2_buf_8 -pin X $data_inputs
set_load -max 0.080 $data_inputs
set_load -min 0 $data_inputs
# each output drives at most 60 fF, a buffer of the top within about 200 um of the pin, and at least 3 fF
set_load -max 0.060 [all_outputs]
set_load -min 0.003 [all_outputs]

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
