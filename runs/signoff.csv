name,figure,value
asp_lane,bench_lane_latency_cycles,1058
asp_lane,cell_area_um2,14942.3
asp_lane,core_area_um2,28811.1
asp_lane,die_area_um2,29627.7
asp_lane,excepted_endpoints,0
asp_lane,exceptions,2
asp_lane,hold_slack_ns,0.003695
asp_lane,period_ns,1
asp_lane,power_mw,73.5504
asp_lane,setup_slack_ns,0.01925
asp_lane,synth_cells,123433
asp_lane,timed_endpoints,30512
asp_lane,wire_length_um,395403
