Closure of the 1.2 GHz grade
============================

The grade was built from release 1.1's RTL and testbench at a 0.8333 ns sample clock, with the setup
uncertainty rule (25 ps across ratios, 50 ps within ``clk_half``, 100 ps within ``clk_quarter``). Each
step below was judged at global route or on the router's routed timing, and the fix of one step went
into the next run. Figures are the router's at SS (setup) and FF (hold) unless marked.

Synthesis at the grade's period gave the lane 9,879 cells (9,312 at 1.0 GHz) and the top 22,687
(20,749), with about 18% SLVT at each level. The tracker's stage-2 recurrence, which the review of the
grade expected to miss by about 440 ps, met its quarter cycle at once: after the clock tree of the first
pass the worst path from ``u_tracker.rotation_x[1]`` to ``rotation_y[14]`` had +125.1 ps with 100 ps of
uncertainty, and +130.8 ps in the last run. The RTL was therefore left as it is, and the loop stays at
25 cycles.

Lane
----

In release 1.1's outline the lane's routed cells (1,555.6 um2) filled 61.1% of the core, outside the
58 +- 2% band, so the lane's outline follows its own area. With the allowance for placement raised from
1.03 to 1.06 the lane is 50.706 x 58.050 um and routes at 58.04% of its core, with setup +13.4 ps,
hold +10.2 ps, 7.75 mW at the workload and 0.29% of static drop in sign-off (svr_lane_1g2-signoff-2,
SIGNOFF PASS). The first sign-off run of the grade's lane failed power and IR drop, because the
workload was named without the bench's period argument, and had no recorded figures yet.

The 1.0 GHz lane, rebuilt in release 1.1's outline with the corrected constraints, had its hold
repair after routing put 125 buffers on scan paths for 2 ps of margin, which took it to 60.15%. Hold
repair in the lane may now use the delay cells, and the 1.0 GHz lane routes at 59.91%.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Run
     - Result
     - Cause and the fix that followed
   * - first pass, placement allowance 1.10
     - routed, setup +32.9 ps, hold +4.8 ps, 55.3% of the free area
     - utilization above 52 +- 2%; the allowance was raised to 1.25
   * - allowance 1.25
     - stopped at global route, setup -156.2 ps, hold -198.7 ps
     - the tree's balancing chased its own overshoot by one delay cell a round and reached 649 ps
       of insertion at SS; the target is now the latest group of the first round
   * - fixed balancing target
     - stopped at global route, setup -30.8 ps
     - insertion 410 ps; hold repair between the early divider flop ``quarter_count[1]`` and
       ``own_quarter_phase`` padded logic shared with ``align_stage2``'s transfer (-29.9 ps); delay
       cells behind each divider flop's load buffer now hand its value on 80% of a tree late
   * - divider loads at 80%
     - stopped at global route, setup -48.7 ps
     - the register bank's reads of the quarter count came too late; 60% next
   * - divider loads at 60%
     - stopped at global route, setup -11.4 ps, hold -17.1 ps
     - ``own_quarter_phase`` kept its hold miss; 70% next, and the grade's global-route limits
       raised to 40 ps of setup and 10 ps of hold, since the first pass gained 16 ps of setup in
       detailed routing and a closing stage now follows routing
   * - divider loads at 70%
     - routed, setup +4.3 ps, hold -0.5 ps, 48.65% of the free area
     - the allowance of 1.25 came from the runaway run; back to 1.10. The Stokes ports had a second
       delay cell before the lane pin (140 ps against 70); those nets are now left to the router
   * - allowance 1.10, closing stage
     - routed, setup +8.1 ps and hold +10.5 ps on the routed wires, +11.4 ps setup after the
       closing stage's repair, 53.15% of the free area
     - the Stokes nets kept their delay cell off, but setup repair had sized some port buffers
       down to HB1xp67 (27 ps), and the shift mode's hold at the lane pins failed by 11 ps. Each
       Stokes port now reaches its lane pin through two HB1xp67 cells that no repair touches
   * - Stokes delay cells
     - hold -10.6 ps at FF from ``quarter_count[1]`` to the scan input of ``u_framer.input_data[33]``
     - the last net of the divider's delay chain was dont_touch, so hold repair could not pad that
       one load; the chain's cells now keep their size and leave their nets to repair
   * - chain nets open to repair
     - routed, setup +49.1 ps and hold +10.9 ps on the routed wires, so the closing stage passed it
       through, 53.41% of the free area, Stokes port to lane pin at most 67 ps at SS
     - figures recorded; the forwarded clock's shift delay was then raised from 100 to 120 ps for
       the flat hold at ``blk_clk`` that the 1.0 GHz top missed by 2.7 ps, and the clean run of
       release 1.2 signs off the result

The two HB1xp67 cells of each Stokes port came out at 67 ps from die pin to lane pin at SS in the
1.0 GHz top, inside the 70 ps that the lane's budget allows.

After the first clean run
-------------------------

The clean run of release 1.2 at commit 4278b3e signed off ``svr_top_1g2``, but its targets check
found 25.4% SLVT cells (6,239 of 24,561) in the placed top, against the limit of 25% at every stage.
Two runs followed, each on a fresh build of the grade's top (runs svr_top_1g2-8 and -9); the 1.0 GHz
grade and the grade's lane were rebuilt alongside and came out as before.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Run
     - Result
     - Cause and the fix that followed
   * - clean run of 4278b3e
     - SIGNOFF PASS, setup +61.3 ps, hold +8.4 ps, IR drop 1.92%; SLVT 25.4% placed, 22.4% routed
     - placement's setup repair at 0.833 ns met its one failing end (-44.8 ps) by swapping
       threshold voltages across the whole netlist, and the clock tree's and routing's cells diluted
       the share afterwards. Placement's repair of the grade's top now sizes cells within their
       threshold voltage (grade setting ``place_repair_options``); the repairs after the clock
       tree, which see the real latencies, keep every move
   * - svr_top_1g2-8, sizing only at placement
     - placement's repair reached +87.9 ps by sizing 5,733 cells, none to another threshold; SLVT
       18.5% placed (4,532 of 24,561) and 16.5% routed (4,610 of 27,923); sign-off setup +27.7 ps,
       hold +9.3 ps, and ``ir`` failed: 2.05% on VDD (1.66% on VSS) against 2.0%, worst at a clock
       leaf buffer in the channel between two SRAMs
     - see below; the grade's M8 straps moved 3.3 um down at the same pitch and M8 and M9 widened
       to 2.0 um
   * - svr_top_1g2-9, grid
     - SIGNOFF PASS, setup +28.0 ps, hold +9.3 ps, 103.46 mW, IR drop 1.75% (VDD) and 1.44% (VSS),
       53.64% of the free area; every own check passes; figures recorded
     - none

The drop of svr_top_1g2-8 lay between 1.5% and 2.05% over the whole SRAM strip and under 1% over the
lanes. The first run placed the same SRAMs and grid, and read 1.92%, so the strip had had little
margin before; the new placement only moved the worst cell. A static analysis in a scratch session,
with the layout tool's own solver, the instance powers of the sign-off run and sources along the M9
pins (2.12% where sign-off read 2.05%), took each layer's resistance out in turn: M7 carried 0.84
points of the drop, M8 0.56, M5 0.47, M6 0.27, M1 and M2 0.10, and each via layer under 0.05. The
cause was in the M8 straps: with the 1.0 GHz grade's offset they fitted six times for VSS but only
five times for VDD in the grade's core, so VDD's last strap stood at y = 94.4 um, 21 um below the
north edge, and the top rows of the SRAMs drew their current down M7 from it.

The scratch analysis compared three changes within the specification's allowance (vias, M5 and M6,
or wider M8 and M9 at the same pitch), each built through routing:

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Grid of the grade's top
     - VDD, scratch
     - Global route
   * - as built (svr_top_1g2-8)
     - 2.12%
     - 9 overflows
   * - M8 straps 2.6 um lower, so that each supply has six
     - 1.93%
     - unchanged
   * - M8 and M9 at 2.0 um, the widest the rules allow, M8 3.3 um lower to fit
     - 1.80%
     - unchanged
   * - and the SRAMs' own M5 straps at 0.216 um
     - 1.70%
     - 355 overflows

Since M8 and M9 carry no signal, the first two changes left the placement and every route as they
were, while wider M5 straps over the SRAMs took tracks from the framer's routes. The grade took the
offset and the widths (svr_top_1g2-9), and sign-off read 1.75%. The scratch script and its inputs
were not kept in the project; only the sign-off figures are recorded.
