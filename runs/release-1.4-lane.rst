Power recovery of the lane
==========================

Release 1.3's lane drew 6.271 mW at 1.0 GHz and 7.786 mW at 1.2 GHz on the workload (*Power of
release 1.3*, run record). The breakdown gave the causes: the clock tree of 54 buffers from x10 to x24
took 0.665 mW, the register clock pins 1.613 mW, and the coefficient copies and the port register held
their value in 96.7% of the cycles while their clock pins drew 0.50 mW. Leakage was 12 uW, so LVT and
SLVT cells counted only through their 5 to 11% higher energy a transition. Four changes followed, each
at one of these lines, and each was measured after routing, one on top of the other, in both grades.

- S1, the clock tree for power: leaves of up to 64 registers with edges of up to 55 ps at SS, from
  buffers of x12 at most (``clock_leaf_slew``, ``clock_cluster_size``, ``clock_tree_buffers``). The
  flow's shift scenes are timed with ``scan_en`` free from this step on, so S1 carries that change too.
- S2, placement and repairs priced by the workload: the lane's stages play the bench's workload
  (``make`` writes it as a VCD from the RTL) and weigh power by it.
- S3, the recovery stage after routing: cells on paths with slack beyond 20 ps downsized, flops
  upsized by repair back to x1, and LVT and SLVT cells back to their RVT twins where setup keeps 20 ps
  and hold 10 ps (``flow/common/recover.tcl``).
- S4, clock gates on the four coefficient copies (*Opaleye-SVR specification*, Coefficient copies),
  with the tree's skew bound raised from 20 to 30 ps. With 20 ps the tree split the gated branches into
  30 leaves of about 10 registers behind gates sized up to ICGx8DC, 68 buffers in all, and the lane
  measured 5.797 mW. From 30 ps on it builds 57 (5.785 mW before the LVT and SLVT swaps of S3 were
  added to the stage, 5.753 mW with them).

Figures are sign-off's power, slack, clocks and electrical checks on each routed lane (every item
passed in every run), cell area and utilization from the recovery stage's report, buffer counts from
the final DEF, insertion delay from the clocks check, and skew from the tree stage's log (tree) and
the clocks check's port registers (port). Release 1.3's row comes from its clean run (commit 974735a).

.. list-table:: ``svr_lane``, 1.0 GHz
   :header-rows: 1
   :widths: 10 8 8 8 8 7 7 8 8 7 7 8 9

   * - Step
     - Power (mW)
     - Clock (mW)
     - Sequential (mW)
     - Combinational (mW)
     - Setup (ps)
     - Hold (ps)
     - Cell area (um2)
     - Utilization (%)
     - Clock buffers
     - Hold buffers
     - Insertion SS (ps)
     - Skew, tree / port (ps)
   * - Release 1.3
     - 6.271
     - 0.776
     - 2.530
     - 2.965
     - +28.6
     - +12.0
     - 1517.4
     - 58.69
     - 54
     - 189
     - 143.4
     - 2.9 / 1.9
   * - S1
     - 6.100
     - 0.626
     - 2.523
     - 2.951
     - +36.2
     - +11.7
     - 1513.4
     - 58.54
     - 40
     - 218
     - 142.9
     - 2.4 / 2.6
   * - S2
     - 5.987
     - 0.615
     - 2.487
     - 2.885
     - +30.6
     - +11.5
     - 1513.0
     - 58.53
     - 40
     - 225
     - 142.4
     - 2.3 / 2.9
   * - S3
     - 5.955
     - 0.615
     - 2.483
     - 2.857
     - +21.9
     - +11.5
     - 1512.8
     - 58.52
     - 40
     - 225
     - 142.5
     - 2.3 / 2.9
   * - S4
     - 5.753
     - 0.547
     - 2.223
     - 2.983
     - +25.7
     - +9.8
     - 1543.8
     - 59.71
     - 57
     - 155
     - 133.7
     - 7.1 / 2.6

.. list-table:: ``svr_lane_1g2``, 1.2 GHz
   :header-rows: 1
   :widths: 10 8 8 8 8 7 7 8 8 7 7 8 9

   * - Step
     - Power (mW)
     - Clock (mW)
     - Sequential (mW)
     - Combinational (mW)
     - Setup (ps)
     - Hold (ps)
     - Cell area (um2)
     - Utilization (%)
     - Clock buffers
     - Hold buffers
     - Insertion SS (ps)
     - Skew, tree / port (ps)
   * - Release 1.3
     - 7.786
     - 0.892
     - 3.125
     - 3.769
     - +11.7
     - +10.4
     - 1569.5
     - 58.40
     - 59
     - 228
     - 108.8
     - 3.2 / 1.6
   * - S1
     - 7.631
     - 0.766
     - 3.132
     - 3.733
     - +0.4
     - +11.7
     - 1566.2
     - 58.28
     - 43
     - 251
     - 150.2
     - 3.9 / 3.0
   * - S2
     - 7.473
     - 0.801
     - 3.004
     - 3.668
     - +6.0
     - +12.4
     - 1566.2
     - 58.28
     - 47
     - 186
     - 151.7
     - 2.3 / 1.8
   * - S3
     - 7.410
     - 0.801
     - 2.998
     - 3.610
     - +5.3
     - +12.5
     - 1565.8
     - 58.27
     - 47
     - 186
     - 151.7
     - 2.3 / 1.8
   * - S4
     - 6.998
     - 0.657
     - 2.662
     - 3.678
     - +17.6
     - +11.0
     - 1583.2
     - 58.91
     - 58
     - 234
     - 134.0
     - 14.4 / 5.5

The clock network of each step, split by ``scripts/power_breakdown.py``:

.. list-table:: Clock network, mW (1.0 GHz / 1.2 GHz)
   :header-rows: 1
   :widths: 14 16 16 18 16 20

   * - Step
     - Tree buffers
     - Clock gates
     - Register clock pins
     - Clock wire
     - Clock network
   * - Release 1.3
     - 0.665 / 0.753
     - none
     - 1.613 / 1.972
     - 0.110 / 0.138
     - 2.396 / 2.872
   * - S1
     - 0.525 / 0.636
     - none
     - 1.615 / 1.979
     - 0.099 / 0.128
     - 2.247 / 2.752
   * - S2
     - 0.518 / 0.671
     - none
     - 1.590 / 1.914
     - 0.096 / 0.129
     - 2.211 / 2.722
   * - S3
     - 0.518 / 0.671
     - none
     - 1.590 / 1.913
     - 0.096 / 0.129
     - 2.210 / 2.721
   * - S4
     - 0.436 / 0.519
     - 0.017 / 0.021
     - 1.298 / 1.568
     - 0.093 / 0.116
     - 1.854 / 2.232

Every step saved more than it cost, so all four stay. The tree (S1) took 14 and 16 buffers out and
0.140 and 0.117 mW off the tree buffers. Its slower edges left the register clock pins where they
were. Edges of 70 ps instead of 55 ps took 0.063 mW more off the clock group, but the flops and logic
gave 0.049 mW of it back (6.077 against 6.091 mW, before S2), and hold repair added about 40 buffers,
so they were not kept. The priced placement (S2) moved power out of the combinational and register groups
(0.113 and 0.157 mW). The recovery stage (S3) swapped 1,335 of 2,992 and 2,105 of 4,361 LVT and SLVT
cells and returned 13 and 30 flops to x1; its downsizing pass changed no cell, because timing repair
already gives slack beyond its target to area. The gates (S4) took 0.292 and 0.345 mW off the register
clock pins for 0.017 and 0.021 mW in the gates, and their enable and the gated synthesis added 0.125
and 0.068 mW of combinational power (9,636 cells against 9,300 at 1.0 GHz).

At 1.2 GHz, S1 left the lane 0.4 ps of setup on ``coef_data[82]`` to ``coef[82]``, and the later steps
brought it back to +17.6 ps as the worst path moved into ``u_sums``. At 1.0 GHz the recovery stage
spends setup down to its 20 ps margin (+21.9 ps in S3); a margin of 10 ps took 12 ps more of
sign-off's slack for 0.004 mW and was not kept.

The 1.2 GHz lane of S4 then failed the top's sign-off: its timing view gave a minimum period of
836.6 ps against the period of 833.3 ps (``min_period/func/SS``, 3.3 ps short, at every lane pin of
``svr_top_1g2`` and its eco2). The figure follows the gated branches: it stayed at 836.6 ps with every
data path, port path and gate enable cut in a scratch session, rose to 850.6, 878.8 and 910.3 ps with
the gates swapped to slower cells, and read 815.7 ps on the lane of S3, which has no gates. With the
grade's recovery keeping 45 ps of setup instead of 20 it is 819.7 ps, and the released lane measures
7.024 mW, setup +27.5 ps and hold +10.1 ps (1,896 of 4,986 cells swapped).

Not met as worded, or not separated:

- The tree of the final lane has fewer and smaller buffers in power, but not in count against release
  1.3 at 1.0 GHz (57 against 54, 0.436 against 0.665 mW), because the gated branches need leaves of
  their own. Hold buffers fell from 189 to 155. At 1.2 GHz the tree has one buffer fewer and hold
  repair six more (234 against 228); six HB1 cells draw about 1 uW, against the tree's 0.234 mW.
- The change to the shift scenes (``scan_en`` free) is not measured apart from S1.
- Routed utilization of the 1.0 GHz lane is 59.71%, inside the 58 +- 2% band by 0.29 points, so the
  outline of release 1.3 is kept.
