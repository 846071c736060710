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
release-1.1-uncertainty,svr_top,sign-off timing,56.1,0,9.4,0,0,26484,"release 1.1's layouts timed under the uncertainty rule without a rebuild: every timing check passes, clk_quarter to clk_quarter +119.5 ps (was +209.5)"
svr_lane_1g2-1,svr_lane,final,18.7,0,11.4,0,0,1555.6,"1.2 GHz grade, first pass: the routed cells fill 61.1% of release 1.1's lane outline; outline derived at 1.06"
svr_top_1g2-1,svr_top,final,32.9,0,4.8,0,0,7961.5,"1.2 GHz grade, first pass at an allowance of 1.10: 55.3% of the free area; tracker recurrence +125.1 ps after the tree"
svr_top_1g2-2,svr_top,global route,-156.2,,-198.7,0,,,"allowance 1.25: the tree's balancing ran away to 649 ps of insertion at SS"
svr_top_1g2-3,svr_top,global route,-30.8,,15.0,0,,,"fixed balancing target: hold repair on logic shared by the divider flop and align_stage2's transfer"
svr_top_1g2-4,svr_top,global route,-48.7,,7.3,0,,,"divider loads 80% of a tree late: the register bank's reads of the quarter count too late"
svr_top_1g2-5,svr_top,global route,-11.4,,-17.1,0,,,"divider loads at 60%: own_quarter_phase keeps a hold miss"
svr_top_1g2-6,svr_top,final,4.3,0,-0.5,0,0,7450.4,"divider loads at 70%, allowance 1.25: 48.65% of the free area; Stokes ports at 140 ps to the lane pin"
svr_top_1g2-7,svr_top,final,49.1,0,10.9,0,0,7699.6,"allowance 1.10, Stokes delay cells, closing stage: 53.41% of the free area, recorded as svr_top_1g2"
svr_lane_1g2-signoff-2,svr_lane,sign-off,13.4,0,10.2,0,0,1559.5,"1.2 GHz lane: SIGNOFF PASS, 7.75 mW, IR 0.29%, 58.04%, figures recorded"
svr_top-signoff-10,svr_top,sign-off,74.0,0,9.3,0,0,26484,"1.0 GHz top under the rule with the Stokes delay cells: faults failed, flat hold at blk_clk in shift -2.7 ps at SS; forwarded clock delay raised to 120 ps"
svr_top_1g2-8,svr_top,sign-off,27.7,0,9.3,0,0,27697,"1.2 GHz top, placement's repair sizes within each threshold voltage: SLVT 18.5% placed, 16.5% routed; ir failed, 2.05% on VDD"
svr_top_1g2-9,svr_top,sign-off,28.0,0,9.3,0,0,27697,"M8 straps 3.3 um lower so that VDD has six, M8 and M9 2.0 um wide: SIGNOFF PASS, IR 1.75%, figures recorded"
svr_lane-1.3-1,svr_lane,final,28.1,0,12.5,0,0,1518.4,"1.0 GHz lane with spares, outline derived at growth 1.065 (205 x 890 sites): 57.64% routed but 55.37% placed, under the band at placement"
svr_lane-1.3-2,svr_lane,sign-off,28.6,0,12.0,0,0,1517.4,"outline at growth 1.044 (203 x 882 sites): 56.41% placed, 58.69% routed, SIGNOFF PASS, 6.27 mW, figures recorded"
svr_lane_1g2-1.3-1,svr_lane,sign-off,11.7,0,10.4,0,0,1569.5,"1.2 GHz lane with spares in release 1.2's outline: 58.40% routed, SIGNOFF PASS, 7.79 mW, figures recorded"
svr_top-1.3-1,svr_top,global route,-9.7,0,-277.1,,,,"first top in the new outline: quarter_count[1] to align_stage2/SI through two slew buffers that the tree step took for the root path; run stopped"
svr_top-1.3-2,svr_top,sign-off,88.5,0,8.8,0,0,26827,"buffers taken out before the divider loads are split, load share 0.7: ir failed, VSS 2.04% at u_sram15; two faults needed new lines"
svr_top-1.3-3,svr_top,sign-off,88.5,0,8.8,0,0,26827,"M8 straps 6 um higher: VSS 1.68%, VDD 1.51%; SIGNOFF PASS, figures recorded; eco1 on it SIGNOFF PASS (+88.5 ps, 90.28 mW)"
svr_top_1g2-1.3-1,svr_top,sign-off,25.9,0,10.9,0,0,27697,"1.2 GHz top with spares in release 1.2's outline: SIGNOFF PASS, but flat hold in shift at FF -6.1 ps on the lanes' sums into the tracker"
svr_top_1g2-1.3-2,svr_top,sign-off,25.9,0,10.9,0,0,27697,"closing stage keeps 28 ps of hold uncertainty at the tracker's inputs in shift: flat hold +7 ps; SIGNOFF PASS, figures recorded"
svr_top_eco2-1,svr_top,sign-off subset,88.5,0,8.8,0,0,26827,"eco2 in metal on eco1's top: equiv failed on 20 untouched registers with the default draw (passed with --seed 2); the reference netlist now takes the start's register names"
release-1.3,all,sign-off,,,,,,,"clean checkout of 974735a: SIGNOFF PASS at all seven configurations with the release bars, own checks pass before and after eco2 in both grades, 67 minutes"
lane-1.4-S1,svr_lane,sign-off subset,36.2,0,11.7,0,0,1513.4,"tree for power (leaves up to 64, 55 ps, buffers to x12): 6.100 mW against 6.271, 40 tree buffers against 54"
lane-1.4-S2,svr_lane,sign-off subset,30.6,0,11.5,0,0,1513.0,"placement and repairs priced by the workload: 5.987 mW"
lane-1.4-S3,svr_lane,sign-off subset,21.9,0,11.5,0,0,1512.8,"recovery stage (downsizing, flops to x1, LVT and SLVT to RVT): 5.955 mW"
lane-1.4-S4,svr_lane,sign-off subset,25.7,0,9.8,0,0,1543.8,"gates on the coefficient copies, skew bound 30 ps: 5.753 mW (goal 5.77); with 20 ps 68 tree buffers and 5.797 mW"
lane_1g2-1.4-S4,svr_lane,sign-off subset,17.6,0,11.0,0,0,1583.2,"1.2 GHz lane with all four changes: 6.998 mW (goal 7.40), but its view's minimum period 836.6 ps against 833.3"
svr_top-framer-gates,svr_top,sign-off subset,60.5,0,9.3,0,0,26827,"framer output registers gated in 16 groups: own cells 6.57 mW against 6.29, 1,024 more hold cells; gates taken out"
svr_top-1.4-grid,svr_top,sign-off subset,,,,0,0,26827,"M7 straps at 10.752 um: 1,058 of 1,207 reserved tracks open, VSS drop 2.009% (share 2.0%); at 10.56 um 1,057 open, VSS 1.42%"
svr_top_1g2-1.4-place,svr_top,global route,-69.9,,15.1,0,,27697,"placement repairing a few cells at a time left the tracker paths for later; with full repair the top routed at 56.21%; sizing without buffering routes at 53.95%"
recording-1.4,all,sign-off,,,,,,,"make signoff --record on 495106a: SIGNOFF PASS at svr_lane, svr_top, svr_top_eco1, svr_top_eco2, svr_lane_1g2; svr_top_1g2 and its eco2 failed min_period by 3.3 ps (the lane view's minimum period) and the eco2 chain check (flop behind a synchronizer's first stage)"
release-1.4,all,sign-off,,,,,,,"clean checkout of 2c75d6d beside the locked limits: SIGNOFF PASS at all seven configurations with the release bars, lock and power goals; own checks pass before and after eco2 in both grades, 127 minutes with CI beside it"
rf128-record-5,svr_top_rf128,sign-off,76.2,0,7.2,0,0,24175.4,"derivative RF128 on the working build of 01dfc88: SIGNOFF PASS with --record, 71.40 mW; own checks pass but flat timing (-10.0 ps hold in shift at FF, lane sums into the tracker)"
rf128-record-6,svr_top_rf128,sign-off,76.2,0,7.2,0,0,24175.4,"derivative RF128 on the working build of 665e5c2, whose finishing stage starts from the closing stage's database: SIGNOFF PASS with --record, 71.40 mW; own checks pass, flat hold +6 ps in shift at FF"
release-1.5,all,sign-off,,,,,,,"clean checkout of bf1ff33 beside the locked limits: SIGNOFF PASS at all eight configurations with the release bars, lock, goals and record; own checks pass; release 1.4's netlists, layouts and views byte-identical; 141 minutes with CI beside it"
lane-stokes-1,svr_lane,sign-off,25.7,0,9.8,0,0,1543.8,"a721f0b, empty build: Stokes inputs held to the specified 0.47 ns (was 0.45 in the configuration); SIGNOFF PASS, 5.753 mW, every figure as in release 1.5"
lane_1g2-stokes-1,svr_lane,sign-off,27.5,0,10.1,0,0,1583.4,"a721f0b, empty build, 1.2 GHz grade: Stokes inputs held to 0.47 ns; SIGNOFF PASS, 7.024 mW, every figure as in release 1.5"
eco3-1g0-1,svr_top_eco3,sign-off,,,,,,26826.9,"eco3 in metal on eco2's 1.0 GHz top, working build of a0bb086: every timing session crashed (signal 11) on the multicycle's -through net; stopped"
eco3-1g2-1,svr_top_1g2_eco3,sign-off,,,,,,27696.9,"eco3 at 1.2 GHz, a0bb086: the same crash; stopped"
eco3-rf128-1,svr_top_rf128_eco3,sign-off,,,,,,24175.4,"eco3 on the derivative's top, a0bb086: the same crash; stopped"
eco3-1g0-2,svr_top_eco3,sign-off,74.0,0,9.1,0,0,26826.9,"multicycle from the register: every check passed but equiv (1942 of 1980 registers undecided at the time-out against the resynthesized top) and record (no row)"
eco3-1g2-2,svr_top_1g2_eco3,sign-off,35.4,0,11.1,0,0,27696.9,"every check passed but record (no row)"
eco3-rf128-2,svr_top_rf128_eco3,sign-off,74.4,0,7.2,0,0,24175.4,"every check passed but equiv (2460 of 2482 registers undecided at the time-out) and record (no row)"
eco3-1g2-record,svr_top_1g2_eco3,sign-off,35.4,0,11.1,0,0,27696.9,"files of 1433543, --record: SIGNOFF PASS, 100.52 mW; own checks pass"
eco3-1g0-record,svr_top_eco3,sign-off,74.0,0,9.1,0,0,26826.9,"files of 1b393ec, revised netlist as reference, --record: SIGNOFF PASS, 88.14 mW; own checks pass"
eco3-rf128-record,svr_top_rf128_eco3,sign-off,74.4,0,7.2,0,0,24175.4,"files of 1b393ec, revised netlist as reference, --record: SIGNOFF PASS, 71.41 mW; own checks pass"
eco3-equiv-hints,svr_top_eco3,equivalence,,,,,,,"files of 286af6f: equiv-eco3-1g0-revised and equiv-eco3-rf128-revised with hint stages carrying eco3's logic: EQUIVALENT in 35 s and 31 s, ladder served"
eco3-equiv-mutant,svr_top_eco3,equivalence,,,,,,,"the 1.0 GHz revised netlist with blk_valid's gate on the enable's D: NOT-EQUIVALENT in 69 s"
eco3-clean,all,sign-off,,,,,,,"clean checkout of e85ada7, make signoff --release -j 5, 149 min: SIGNOFF PASS at all eleven configurations, own checks pass, 16 of 16 proofs pass; eco3 tops byte-identical to the working build"
