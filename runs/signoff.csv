name,figure,value
hcp_lane,bench_descriptors_per_cycle,4
hcp_lane,bench_record_bytes_mean,15.259
hcp_lane,bench_record_latency_cycles,16
hcp_lane,cell_area_um2,1958.36
hcp_lane,core_area_um2,4829.48
hcp_lane,die_area_um2,5152.57
hcp_lane,excepted_endpoints,0
hcp_lane,exceptions,2
hcp_lane,hold_slack_ns,0.001137
hcp_lane,period_ns,1
hcp_lane,power_mw,28.4197
hcp_lane,setup_slack_ns,0.003506
hcp_lane,synth_cells,11492
hcp_lane,timed_endpoints,11544
hcp_lane,wire_length_um,102497
hcp_top,bench_descriptors_per_cycle,4
hcp_top,bench_record_bytes_mean,15.259
hcp_top,bench_record_latency_cycles,16
hcp_top,cell_area_um2,8458.88
hcp_top,core_area_um2,45668.9
hcp_top,die_area_um2,47534
hcp_top,excepted_endpoints,192
hcp_top,exceptions,7
hcp_top,hold_slack_ns,0.00355
hcp_top,max_delays_ns,1
hcp_top,period_ns,1
hcp_top,power_mw,195.611
hcp_top,setup_slack_ns,0.006199
hcp_top,synth_cells,53219
hcp_top,timed_endpoints,39730
hcp_top,wire_length_um,753830
