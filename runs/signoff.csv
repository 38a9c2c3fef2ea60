name,figure,value
sac_slice,bench_throughput_gbps,2302.3
sac_slice,bench_window_end_ns,9121.31
sac_slice,bench_window_start_ns,8055.64
sac_slice,cell_area_um2,2958.06
sac_slice,core_area_um2,8468.06
sac_slice,die_area_um2,8893.8
sac_slice,excepted_endpoints,0
sac_slice,exceptions,2
sac_slice,hold_slack_ns,0.005707
sac_slice,period_ns,0.8888
sac_slice,power_mw,79.4647
sac_slice,setup_slack_ns,0.001016
sac_slice,synth_cells,14017
sac_slice,timed_endpoints,15846
sac_slice,wire_length_um,170871
sac_top,bench_throughput_gbps,2302.3
sac_top,bench_window_end_ns,9121.31
sac_top,bench_window_start_ns,8055.64
sac_top,cell_area_um2,3434.64
sac_top,core_area_um2,53866.9
sac_top,die_area_um2,55920.4
sac_top,excepted_endpoints,308
sac_top,exceptions,16
sac_top,hold_slack_ns,0.006638
sac_top,max_delays_ns,2.6664
sac_top,period_ns,0.8888
sac_top,power_mw,352.351
sac_top,setup_slack_ns,0.006693
sac_top,synth_cells,12556
sac_top,timed_endpoints,23390
sac_top,wire_length_um,654618
