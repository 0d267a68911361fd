name,figure,value
asp_lane,bench_lane_latency_cycles,1058
asp_lane,cell_area_um2,15128.8
asp_lane,core_area_um2,28804.2
asp_lane,die_area_um2,29589.2
asp_lane,excepted_endpoints,0
asp_lane,exceptions,1
asp_lane,hold_slack_ns,0.003111
asp_lane,period_ns,1
asp_lane,power_mw,73.9428
asp_lane,setup_slack_ns,0.026077
asp_lane,synth_cells,123882
asp_lane,timed_endpoints,38122
asp_lane,wire_length_um,391294
asp_lane_respin,bench_lane_latency_cycles,1058
asp_lane_respin,cell_area_um2,15128.8
asp_lane_respin,core_area_um2,28804.2
asp_lane_respin,die_area_um2,29589.2
asp_lane_respin,excepted_endpoints,0
asp_lane_respin,exceptions,1
asp_lane_respin,hold_slack_ns,0.003134
asp_lane_respin,period_ns,1
asp_lane_respin,power_mw,73.8296
asp_lane_respin,setup_slack_ns,0.026074
asp_lane_respin,synth_cells,123878
asp_lane_respin,timed_endpoints,38126
asp_lane_respin,wire_length_um,391773
asp_top,bench_step_cycles,1.25527e+06
asp_top,cell_area_um2,9492.97
asp_top,core_area_um2,192456
asp_top,die_area_um2,194383
asp_top,excepted_endpoints,336
asp_top,exceptions,21
asp_top,hold_slack_ns,-0.004259
asp_top,max_delays_ns,1
asp_top,period_ns,1
asp_top,power_mw,387.375
asp_top,setup_slack_ns,-3.1042
asp_top,synth_cells,52457
asp_top,timed_endpoints,54839
asp_top,wire_length_um,808591
asp_top_respin,bench_step_cycles,1.1959e+06
asp_top_respin,bench_step_cycles_latency24,1.23631e+06
asp_top_respin,cell_area_um2,9492.97
asp_top_respin,core_area_um2,192456
asp_top_respin,die_area_um2,194383
asp_top_respin,excepted_endpoints,336
asp_top_respin,exceptions,21
asp_top_respin,hold_slack_ns,-0.004167
asp_top_respin,max_delays_ns,1
asp_top_respin,period_ns,1
asp_top_respin,power_mw,387.323
asp_top_respin,setup_slack_ns,-3.10621
asp_top_respin,synth_cells,52403
asp_top_respin,timed_endpoints,54863
asp_top_respin,wire_length_um,811611
