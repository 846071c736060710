name,figure,value
svr_lane,bench_cycles,2620
svr_lane,cell_area_um2,1490.24
svr_lane,core_area_um2,2545.67
svr_lane,die_area_um2,2768.8
svr_lane,excepted_endpoints,0
svr_lane,exceptions,4
svr_lane,hold_slack_ns,0.010498
svr_lane,period_ns,1
svr_lane,power_mw,6.19616
svr_lane,setup_slack_ns,0.036625
svr_lane,synth_cells,9312
svr_lane,timed_endpoints,5996
svr_lane,wire_length_um,44255.8
svr_lane_1g2,bench_cycles,2620
svr_lane_1g2,cell_area_um2,1559.55
svr_lane_1g2,core_area_um2,2713.24
svr_lane_1g2,die_area_um2,2943.48
svr_lane_1g2,excepted_endpoints,0
svr_lane_1g2,exceptions,4
svr_lane_1g2,hold_slack_ns,0.010211
svr_lane_1g2,period_ns,0.8333
svr_lane_1g2,power_mw,7.75279
svr_lane_1g2,setup_slack_ns,0.013368
svr_lane_1g2,synth_cells,9879
svr_lane_1g2,timed_endpoints,5996
svr_lane_1g2,wire_length_um,46691.5
svr_top,bench_block_cycles,12
svr_top,bench_loop_cycles,25
svr_top,cell_area_um2,3333.76
svr_top,core_area_um2,25011.1
svr_top,die_area_um2,26484
svr_top,excepted_endpoints,68
svr_top,exceptions,10
svr_top,hold_slack_ns,0.009364
svr_top,max_delays_ns,3.5
svr_top,period_ns,1
svr_top,power_mw,89.8417
svr_top,setup_slack_ns,0.05758
svr_top,synth_cells,20799
svr_top,timed_endpoints,14261
svr_top,wire_length_um,209036
svr_top_1g2,bench_block_cycles,12
svr_top_1g2,bench_loop_cycles,25
svr_top_1g2,cell_area_um2,3844.72
svr_top_1g2,core_area_um2,26190.6
svr_top_1g2,die_area_um2,27696.9
svr_top_1g2,excepted_endpoints,68
svr_top_1g2,exceptions,10
svr_top_1g2,hold_slack_ns,0.009333
svr_top_1g2,max_delays_ns,3.3333
svr_top_1g2,period_ns,0.8333
svr_top_1g2,power_mw,103.462
svr_top_1g2,setup_slack_ns,0.028
svr_top_1g2,synth_cells,22667
svr_top_1g2,timed_endpoints,14309
svr_top_1g2,wire_length_um,218518
svr_top_eco1,bench_block_cycles,12
svr_top_eco1,bench_loop_cycles,25
svr_top_eco1,cell_area_um2,3340.03
svr_top_eco1,core_area_um2,25011.1
svr_top_eco1,die_area_um2,26484
svr_top_eco1,excepted_endpoints,68
svr_top_eco1,exceptions,10
svr_top_eco1,hold_slack_ns,0.009381
svr_top_eco1,max_delays_ns,3.5
svr_top_eco1,period_ns,1
svr_top_eco1,power_mw,89.8615
svr_top_eco1,setup_slack_ns,0.057445
svr_top_eco1,synth_cells,20899
svr_top_eco1,timed_endpoints,14309
svr_top_eco1,wire_length_um,209255
