name,figure,value
sondrio_lane,bench_latency_cycles,2100
sondrio_lane,bench_mac_channels,4
sondrio_lane,bench_throughput_ppc,0.125
sondrio_lane,cell_area_um2,775900
sondrio_lane,core_area_um2,1.87946e+06
sondrio_lane,die_area_um2,1.91044e+06
sondrio_lane,excepted_endpoints,0
sondrio_lane,exceptions,4
sondrio_lane,hold_slack_ns,0.10794
sondrio_lane,period_ns,8.474
sondrio_lane,power_mw,43.861
sondrio_lane,setup_slack_ns,0.43945
sondrio_lane,synth_cells,29664
sondrio_lane,timed_endpoints,53327
sondrio_lane,wire_length_um,1.9851e+06
sondrio_lane_x8,bench_latency_cycles,1071
sondrio_lane_x8,bench_mac_channels,8
sondrio_lane_x8,bench_throughput_ppc,0.25
sondrio_lane_x8,cell_area_um2,948180
sondrio_lane_x8,core_area_um2,2.1222e+06
sondrio_lane_x8,die_area_um2,2.1552e+06
sondrio_lane_x8,excepted_endpoints,0
sondrio_lane_x8,exceptions,4
sondrio_lane_x8,hold_slack_ns,0.11946
sondrio_lane_x8,period_ns,8.474
sondrio_lane_x8,power_mw,68.568
sondrio_lane_x8,setup_slack_ns,0.23115
sondrio_lane_x8,synth_cells,39100
sondrio_lane_x8,timed_endpoints,60810
sondrio_lane_x8,wire_length_um,2.9781e+06
sondrio_ref,bench_latency_cycles,2104
sondrio_ref,bench_mac_channels,4
sondrio_ref,bench_throughput_ppc,0.5
sondrio_ref,cell_area_um2,181140
sondrio_ref,core_area_um2,1.0703e+07
sondrio_ref,die_area_um2,1.1127e+07
sondrio_ref,excepted_endpoints,1796
sondrio_ref,exceptions,45
sondrio_ref,hold_slack_ns,0.074196
sondrio_ref,latency_at_channels,1052
sondrio_ref,max_delays_ns,8.474
sondrio_ref,period_ns,8.474
sondrio_ref,power_mw,192.08
sondrio_ref,setup_slack_ns,0.546106
sondrio_ref,synth_cells,4008
sondrio_ref,throughput_at_channels,1
sondrio_ref,timed_endpoints,15762
sondrio_ref,wire_length_um,1.5447e+06
sondrio_ref_x8,bench_latency_cycles,1075
sondrio_ref_x8,bench_mac_channels,8
sondrio_ref_x8,bench_throughput_ppc,1
sondrio_ref_x8,cell_area_um2,226385
sondrio_ref_x8,core_area_um2,1.18676e+07
sondrio_ref_x8,die_area_um2,1.25994e+07
sondrio_ref_x8,excepted_endpoints,1734
sondrio_ref_x8,exceptions,45
sondrio_ref_x8,hold_slack_ns,0.099674
sondrio_ref_x8,max_delays_ns,8.474
sondrio_ref_x8,period_ns,8.474
sondrio_ref_x8,power_mw,293.126
sondrio_ref_x8,setup_slack_ns,0.408368
sondrio_ref_x8,synth_cells,3818
sondrio_ref_x8,timed_endpoints,15488
sondrio_ref_x8,wire_length_um,1.85235e+06
