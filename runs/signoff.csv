name,figure,value
hcp_lane,bench_descriptors_per_cycle,4
hcp_lane,bench_record_bytes_mean,15.258
hcp_lane,bench_record_latency_cycles,16
hcp_lane,cell_area_um2,1830.85
hcp_lane,core_area_um2,4829.48
hcp_lane,die_area_um2,5152.57
hcp_lane,excepted_endpoints,0
hcp_lane,exceptions,2
hcp_lane,hold_slack_ns,0.000958
hcp_lane,period_ns,1
hcp_lane,power_mw,32.6899
hcp_lane,setup_slack_ns,-0.043039
hcp_lane,synth_cells,10762
hcp_lane,timed_endpoints,10742
hcp_lane,wire_length_um,100985
