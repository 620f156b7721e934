# Lane boundary budget: the conditions at the lane's pins that the top level gives and the lane is built
# for (constraints document, section Lane boundary budget). The lane's constraints time each data input
# from a sg13g2_buf_1 through 80 fF of top-level wire, which is at least as slow as these transitions at
# every lane pin, and each output into 60 fF. The timing views carry the figures below as pin limits and
# are written with the transitions at the pins in place of the drivers.

# the slowest transition that the top may give a data input, at each corner (ns): the sg13g2_buf_1 of the
# constraints through 80 fF gives at least 0.41, 0.25 and 0.17 ns (falling edge, kit Liberty)
set boundary_input_transition {slow 0.40 typ 0.25 fast 0.17}
# the fastest, for hold: a sg13g2_buf_8 at the pin with no wire gives 0.027, 0.019 and 0.015 ns
set boundary_min_input_transition {slow 0.027 typ 0.019 fast 0.015}
# the clock at the lane's clk pin: the trunk's tap buffer gave 0.167, 0.103 and 0.066 ns in release 2.0
set boundary_clock_transition {slow 0.20 typ 0.13 fast 0.09}
# the largest load on any output (pF): a buffer of the top within about 200 um of the pin
set boundary_output_load 0.060

# clock arrival at the port registers, from the lane's clk pin (ns): the registers that capture from pix_*
# arrive at most this long after the mean of all the lane's registers and spread at most this much, and the
# registers that launch onto out_* lie within this of the mean and spread at most this much
set boundary_input_registers_after_mean {slow 0.25 typ 0.15 fast 0.10}
set boundary_input_registers_spread {slow 0.35 typ 0.22 fast 0.15}
set boundary_result_registers_from_mean {slow 0.10 typ 0.06 fast 0.04}
set boundary_result_registers_spread {slow 0.10 typ 0.06 fast 0.04}
