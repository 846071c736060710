name,figure,value
svr_lane,bench_cycles,2620
svr_lane,cell_area_um2,1543.85
svr_lane,core_area_um2,2610.49
svr_lane,die_area_um2,2836.42
svr_lane,excepted_endpoints,0
svr_lane,exceptions,4
svr_lane,hold_slack_ns,0.009773
svr_lane,period_ns,1
svr_lane,power_mw,5.7529
svr_lane,setup_slack_ns,0.025669
svr_lane,synth_cells,9636
svr_lane,timed_endpoints,6004
svr_lane,wire_length_um,43802.2
svr_lane_1g2,bench_cycles,2620
svr_lane_1g2,cell_area_um2,1583.37
svr_lane_1g2,core_area_um2,2713.24
svr_lane_1g2,die_area_um2,2943.48
svr_lane_1g2,excepted_endpoints,0
svr_lane_1g2,exceptions,4
svr_lane_1g2,hold_slack_ns,0.01006
svr_lane_1g2,period_ns,0.8333
svr_lane_1g2,power_mw,7.02352
svr_lane_1g2,setup_slack_ns,0.027495
svr_lane_1g2,synth_cells,10136
svr_lane_1g2,timed_endpoints,6004
svr_lane_1g2,wire_length_um,44096.7
svr_top,bench_block_cycles,12
svr_top,bench_loop_cycles,25
svr_top,cell_area_um2,3409.34
svr_top,core_area_um2,25344.7
svr_top,die_area_um2,26826.9
svr_top,excepted_endpoints,68
svr_top,exceptions,10
svr_top,hold_slack_ns,0.009134
svr_top,max_delays_ns,3.5
svr_top,period_ns,1
svr_top,power_mw,88.1216
svr_top,setup_slack_ns,0.081503
svr_top,synth_cells,20689
svr_top,timed_endpoints,14261
svr_top,wire_length_um,215913
svr_top_1g2,bench_block_cycles,12
svr_top_1g2,bench_loop_cycles,25
svr_top_1g2,cell_area_um2,3881.31
svr_top_1g2,core_area_um2,26190.6
svr_top_1g2,die_area_um2,27696.9
svr_top_1g2,excepted_endpoints,68
svr_top_1g2,exceptions,10
svr_top_1g2,hold_slack_ns,0.011068
svr_top_1g2,max_delays_ns,3.3333
svr_top_1g2,period_ns,0.8333
svr_top_1g2,power_mw,100.518
svr_top_1g2,setup_slack_ns,0.042974
svr_top_1g2,synth_cells,22474
svr_top_1g2,timed_endpoints,14309
svr_top_1g2,wire_length_um,221831
svr_top_1g2_eco2,bench_block_cycles,12
svr_top_1g2_eco2,bench_loop_cycles,25
svr_top_1g2_eco2,cell_area_um2,3881.31
svr_top_1g2_eco2,core_area_um2,26190.6
svr_top_1g2_eco2,die_area_um2,27696.9
svr_top_1g2_eco2,excepted_endpoints,68
svr_top_1g2_eco2,exceptions,10
svr_top_1g2_eco2,hold_slack_ns,0.011068
svr_top_1g2_eco2,max_delays_ns,3.3333
svr_top_1g2_eco2,period_ns,0.8333
svr_top_1g2_eco2,power_mw,100.519
svr_top_1g2_eco2,setup_slack_ns,0.042974
svr_top_1g2_eco2,synth_cells,22554
svr_top_1g2_eco2,timed_endpoints,14313
svr_top_1g2_eco2,wire_length_um,221907
svr_top_1g2_eco3,bench_block_cycles,12
svr_top_1g2_eco3,bench_loop_cycles,25
svr_top_1g2_eco3,cell_area_um2,3881.31
svr_top_1g2_eco3,core_area_um2,26190.6
svr_top_1g2_eco3,die_area_um2,27696.9
svr_top_1g2_eco3,excepted_endpoints,72
svr_top_1g2_eco3,exceptions,12
svr_top_1g2_eco3,hold_slack_ns,0.011079
svr_top_1g2_eco3,max_delays_ns,3.3333
svr_top_1g2_eco3,multicycles,3
svr_top_1g2_eco3,period_ns,0.8333
svr_top_1g2_eco3,power_mw,100.522
svr_top_1g2_eco3,setup_slack_ns,0.035386
svr_top_1g2_eco3,synth_cells,22495
svr_top_1g2_eco3,timed_endpoints,14317
svr_top_1g2_eco3,wire_length_um,222135
svr_top_eco1,bench_block_cycles,12
svr_top_eco1,bench_loop_cycles,25
svr_top_eco1,cell_area_um2,3415.61
svr_top_eco1,core_area_um2,25344.7
svr_top_eco1,die_area_um2,26826.9
svr_top_eco1,excepted_endpoints,68
svr_top_eco1,exceptions,10
svr_top_eco1,hold_slack_ns,0.009134
svr_top_eco1,max_delays_ns,3.5
svr_top_eco1,period_ns,1
svr_top_eco1,power_mw,88.1401
svr_top_eco1,setup_slack_ns,0.074488
svr_top_eco1,synth_cells,20408
svr_top_eco1,timed_endpoints,14309
svr_top_eco1,wire_length_um,216061
svr_top_eco2,bench_block_cycles,12
svr_top_eco2,bench_loop_cycles,25
svr_top_eco2,cell_area_um2,3415.61
svr_top_eco2,core_area_um2,25344.7
svr_top_eco2,die_area_um2,26826.9
svr_top_eco2,excepted_endpoints,68
svr_top_eco2,exceptions,10
svr_top_eco2,hold_slack_ns,0.009134
svr_top_eco2,max_delays_ns,3.5
svr_top_eco2,period_ns,1
svr_top_eco2,power_mw,88.1406
svr_top_eco2,setup_slack_ns,0.074488
svr_top_eco2,synth_cells,20856
svr_top_eco2,timed_endpoints,14313
svr_top_eco2,wire_length_um,216151
svr_top_eco3,bench_block_cycles,12
svr_top_eco3,bench_loop_cycles,25
svr_top_eco3,cell_area_um2,3415.61
svr_top_eco3,core_area_um2,25344.7
svr_top_eco3,die_area_um2,26826.9
svr_top_eco3,excepted_endpoints,72
svr_top_eco3,exceptions,12
svr_top_eco3,hold_slack_ns,0.009131
svr_top_eco3,max_delays_ns,3.5
svr_top_eco3,multicycles,3
svr_top_eco3,period_ns,1
svr_top_eco3,power_mw,88.1429
svr_top_eco3,setup_slack_ns,0.073965
svr_top_eco3,synth_cells,20862
svr_top_eco3,timed_endpoints,14317
svr_top_eco3,wire_length_um,216337
svr_top_rf128,bench_block_cycles,12
svr_top_rf128,bench_loop_cycles,25
svr_top_rf128,cell_area_um2,3676.27
svr_top_rf128,core_area_um2,22768.9
svr_top_rf128,die_area_um2,24175.4
svr_top_rf128,excepted_endpoints,68
svr_top_rf128,exceptions,10
svr_top_rf128,hold_slack_ns,0.007246
svr_top_rf128,max_delays_ns,3.5
svr_top_rf128,period_ns,1
svr_top_rf128,power_mw,71.4044
svr_top_rf128,setup_slack_ns,0.076202
svr_top_rf128,synth_cells,22638
svr_top_rf128,timed_endpoints,15131
svr_top_rf128,wire_length_um,195533
svr_top_rf128_eco3,bench_block_cycles,12
svr_top_rf128_eco3,bench_loop_cycles,25
svr_top_rf128_eco3,cell_area_um2,3676.27
svr_top_rf128_eco3,core_area_um2,22768.9
svr_top_rf128_eco3,die_area_um2,24175.4
svr_top_rf128_eco3,excepted_endpoints,72
svr_top_rf128_eco3,exceptions,12
svr_top_rf128_eco3,hold_slack_ns,0.007151
svr_top_rf128_eco3,max_delays_ns,3.5
svr_top_rf128_eco3,multicycles,3
svr_top_rf128_eco3,period_ns,1
svr_top_rf128_eco3,power_mw,71.4067
svr_top_rf128_eco3,setup_slack_ns,0.07441
svr_top_rf128_eco3,synth_cells,22644
svr_top_rf128_eco3,timed_endpoints,15135
svr_top_rf128_eco3,wire_length_um,195664
