run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
place-1,svr_lane,global placement,44,0,,,,1469,"COEF_WIDTH 14, 9449 cells, 57.7% utilization, SS ideal clocks"
place-1,svr_top,global placement,45,0,,,,24518,"22696 own cells, 51.9% of the core less the lanes, worst clock clk_quarter"
svr_lane-cts-1,svr_lane,clock tree,31.7,0,-301.9,,,,"divider register on a tree leaf: clk_quarter 250 ps after clk_sample at SS, estimated wires, before repair"
svr_lane-cts-1,svr_lane,clock tree,38.3,0,10.0,,,1485.3,"divider register on the port net and a buffer before its scan reader: clk_quarter 13 ps after clk_sample at SS"
svr_lane-signoff-1,svr_lane,sign-off,37.6,0,-7.7,0,0,1504.5,"hold in shift missed at TT and FF (91 endpoints), repaired in func alone"
svr_lane-signoff-1,svr_lane,sign-off,35.2,0,9.2,0,0,1515.5,"func and shift repaired together at SS and FF"
svr_lane-final-1,svr_lane,sign-off,35.5,0,10.3,0,0,1519.0,"utilization 60.24 % against 58 +- 2, from port and hold buffers"
svr_lane-final-1,svr_lane,sign-off,37.9,0,9.9,0,0,1491.7,"hold cells as input port buffers, utilization 59.17 %, SIGNOFF OPEN on mutants alone"
svr_lane-signoff-2,svr_lane,sign-off,37.9,0,9.9,0,0,1491.7,"lane bench added: mutants 20 of 20 control, SIGNOFF PASS"
svr_top-signoff-1,svr_top,sign-off,80.9,0,9.2,0,0,25983,"SIGNOFF OPEN on electrical port buffers; own checks: path skew 109/118 ps, flat scan hold -44 ps, utilization 55.6%"
svr_top-signoff-5,svr_top,sign-off,14.4,0,7.1,0,0,25983,"reserved M7 tracks keep their phase, SRAM M5 straps: 53.9% routed, SIGNOFF OPEN on 269 port buffers; path skew 100.8/102.1 ps, flat hold -37 ps"
svr_lane-signoff-3,svr_lane,sign-off,36.3,0,11.7,0,0,1500.9,"routed hold margin 10 ps for the flat loss: SIGNOFF PASS"
svr_lane-signoff-4,svr_lane,sign-off,36.6,0,10.5,0,0,1490.2,"Stokes budget 0.47 ns, lane testbench as the lane's own bench: SIGNOFF PASS, also at a release"
svr_top-signoff-6,svr_top,sign-off,81.4,0,8.8,0,0,26484,"band of rows under the lanes, trees without leads: every port buffered; one slew miss (440 ps) on an SRAM write net after hold repair"
svr_top-signoff-7,svr_top,sign-off,57.6,0,9.4,0,0,26484,"repair after hold repair, AHB/scan/reset inputs repaired against -20 ps: layout and timing checks pass; flat hold +10 ps, skew 27.5 ps"
svr_top-signoff-8,svr_top,sign-off,57.6,0,9.4,0,0,26484,"whole run with the extended bench: every check passes but one fault (targets clean copy without the loop log); figures recorded"
svr_top-signoff-9,svr_top,sign-off,57.6,0,9.4,0,0,26484,"whole run at --release on the layout of run 8: SIGNOFF PASS, faults 8 of 8, record 17 of 17"
svr_lane-signoff-5,svr_lane,sign-off,36.6,0,10.5,0,0,1490.2,"whole run at --release on the layout of run 4: SIGNOFF PASS"
svr_top_eco1-route-1,svr_top,eco1,42.2,0,10.7,0,0,26484,"33 cells added by hand on the routed top of release 1.0, new flops named with plain brackets: sign-off parasitics failed on 25 nets"
svr_top_eco1-signoff-1,svr_top,sign-off,57.4,0,9.4,0,0,26484,"eco1 with escaped register names: SIGNOFF PASS, 33 cells added, 0 moved or removed, 53 nets rerouted, figures recorded"
release-1.1,svr_top,sign-off,57.4,0,9.4,0,0,26484,"make signoff --release from a clean checkout: SIGNOFF PASS at svr_lane, svr_top and svr_top_eco1, own checks pass on both tops, GDS files identical"
