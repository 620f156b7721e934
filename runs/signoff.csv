name,figure,value
sondrio_lane,bench_latency_cycles,2104
sondrio_lane,bench_mac_channels,4
sondrio_lane,bench_throughput_ppc,0.5
sondrio_lane,cell_area_um2,761357
sondrio_lane,core_area_um2,1.87946e+06
sondrio_lane,die_area_um2,1.91044e+06
sondrio_lane,excepted_endpoints,0
sondrio_lane,exceptions,5
sondrio_lane,hold_slack_ns,0.103171
sondrio_lane,period_ns,8.474
sondrio_lane,power_mw,43.0934
sondrio_lane,setup_slack_ns,0.496728
sondrio_lane,synth_cells,28357
sondrio_lane,timed_endpoints,45751
sondrio_lane,wire_length_um,1.92868e+06
