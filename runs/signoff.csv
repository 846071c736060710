name,figure,value
svr_lane,bench_cycles,2620
svr_lane,cell_area_um2,1517.41
svr_lane,core_area_um2,2610.49
svr_lane,die_area_um2,2836.42
svr_lane,excepted_endpoints,0
svr_lane,exceptions,4
svr_lane,hold_slack_ns,0.012008
svr_lane,period_ns,1
svr_lane,power_mw,6.27143
svr_lane,setup_slack_ns,0.028565
svr_lane,synth_cells,9300
svr_lane,timed_endpoints,5996
svr_lane,wire_length_um,44688.9
svr_lane_1g2,bench_cycles,2620
svr_lane_1g2,cell_area_um2,1569.49
svr_lane_1g2,core_area_um2,2713.24
svr_lane_1g2,die_area_um2,2943.48
svr_lane_1g2,excepted_endpoints,0
svr_lane_1g2,exceptions,4
svr_lane_1g2,hold_slack_ns,0.010438
svr_lane_1g2,period_ns,0.8333
svr_lane_1g2,power_mw,7.78644
svr_lane_1g2,setup_slack_ns,0.011664
svr_lane_1g2,synth_cells,9879
svr_lane_1g2,timed_endpoints,5996
svr_lane_1g2,wire_length_um,46580.7
svr_top,bench_block_cycles,12
svr_top,bench_loop_cycles,25
svr_top,cell_area_um2,3421.66
svr_top,core_area_um2,25344.7
svr_top,die_area_um2,26826.9
svr_top,excepted_endpoints,68
svr_top,exceptions,10
svr_top,hold_slack_ns,0.00879
svr_top,max_delays_ns,3.5
svr_top,period_ns,1
svr_top,power_mw,90.2566
svr_top,setup_slack_ns,0.088519
svr_top,synth_cells,20689
svr_top,timed_endpoints,14261
svr_top,wire_length_um,221214
svr_top_1g2,bench_block_cycles,12
svr_top_1g2,bench_loop_cycles,25
svr_top_1g2,cell_area_um2,3870.45
svr_top_1g2,core_area_um2,26190.6
svr_top_1g2,die_area_um2,27696.9
svr_top_1g2,excepted_endpoints,68
svr_top_1g2,exceptions,10
svr_top_1g2,hold_slack_ns,0.010934
svr_top_1g2,max_delays_ns,3.3333
svr_top_1g2,period_ns,0.8333
svr_top_1g2,power_mw,103.426
svr_top_1g2,setup_slack_ns,0.025901
svr_top_1g2,synth_cells,22474
svr_top_1g2,timed_endpoints,14309
svr_top_1g2,wire_length_um,222630
svr_top_1g2_eco2,bench_block_cycles,12
svr_top_1g2_eco2,bench_loop_cycles,25
svr_top_1g2_eco2,cell_area_um2,3870.45
svr_top_1g2_eco2,core_area_um2,26190.6
svr_top_1g2_eco2,die_area_um2,27696.9
svr_top_1g2_eco2,excepted_endpoints,68
svr_top_1g2_eco2,exceptions,10
svr_top_1g2_eco2,hold_slack_ns,0.010932
svr_top_1g2_eco2,max_delays_ns,3.3333
svr_top_1g2_eco2,period_ns,0.8333
svr_top_1g2_eco2,power_mw,103.427
svr_top_1g2_eco2,setup_slack_ns,0.025898
svr_top_1g2_eco2,synth_cells,22554
svr_top_1g2_eco2,timed_endpoints,14313
svr_top_1g2_eco2,wire_length_um,222939
svr_top_eco1,bench_block_cycles,12
svr_top_eco1,bench_loop_cycles,25
svr_top_eco1,cell_area_um2,3427.93
svr_top_eco1,core_area_um2,25344.7
svr_top_eco1,die_area_um2,26826.9
svr_top_eco1,excepted_endpoints,68
svr_top_eco1,exceptions,10
svr_top_eco1,hold_slack_ns,0.00879
svr_top_eco1,max_delays_ns,3.5
svr_top_eco1,period_ns,1
svr_top_eco1,power_mw,90.2748
svr_top_eco1,setup_slack_ns,0.088488
svr_top_eco1,synth_cells,20408
svr_top_eco1,timed_endpoints,14309
svr_top_eco1,wire_length_um,221371
svr_top_eco2,bench_block_cycles,12
svr_top_eco2,bench_loop_cycles,25
svr_top_eco2,cell_area_um2,3427.93
svr_top_eco2,core_area_um2,25344.7
svr_top_eco2,die_area_um2,26826.9
svr_top_eco2,excepted_endpoints,68
svr_top_eco2,exceptions,10
svr_top_eco2,hold_slack_ns,0.00879
svr_top_eco2,max_delays_ns,3.5
svr_top_eco2,period_ns,1
svr_top_eco2,power_mw,90.2754
svr_top_eco2,setup_slack_ns,0.088488
svr_top_eco2,synth_cells,20856
svr_top_eco2,timed_endpoints,14313
svr_top_eco2,wire_length_um,221470
