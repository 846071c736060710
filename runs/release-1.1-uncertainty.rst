Release 1.1 under the uncertainty rule
======================================

The constraints of release 1.1 gave 30 ps of setup uncertainty to every clock of the sample family.
The specification's rule is 3% of the capture clock's period on a path within one clock and 3% of
the sample period on a path between clocks of different ratios, so paths within ``clk_half`` are
due 60 ps and paths within ``clk_quarter`` 120 ps. The corrected functional constraints (both levels
and the flat timing) were applied to the signed-off layouts of release 1.1 without rebuilding them:
the layouts of the clean release run (commit ca1cbae, the GDS files that the release quotes) were
timed by the sign-off command's timing checks alone, and ``scripts/path_classes.tcl`` read the same
exports and parasitics to give the worst setup slack of each pair of launch and capture clocks at
SS. Hold uncertainty is unchanged, so hold is unchanged.

Every timing check passed under the rule at both levels and on the ECO's top (parasitics,
electrical, slack, corners, clocks, constrained, exceptions, sdc), and the flat timing across the
hierarchy passed with a worst setup slack of +29 ps and hold of +10 ps, as before.

.. list-table:: Worst setup slack at SS by path class, ps
   :header-rows: 1
   :widths: 18 30 14 14 24

   * - Level
     - Launch to capture
     - 30 ps everywhere
     - Rule
     - Endpoint under the rule
   * - ``svr_lane``
     - ``clk_sample`` to ``clk_sample``
     - 35.6
     - 35.6
     - ``u_rotate.g_sample[1].total_q[22]``
   * - ``svr_lane``
     - ``clk_quarter`` to ``clk_quarter``
     - 134.7
     - 44.7
     - ``sum_s0[0]`` (port)
   * - ``svr_lane``
     - ``clk_sample`` to ``clk_quarter``
     - 336.3
     - 336.3
     - ``u_sums.sum_s0[11]``
   * - ``svr_top`` with eco1
     - ``clk_sample`` to ``clk_sample``
     - 56.1
     - 56.1
     - ``u_regbank.gain[5]``
   * - ``svr_top`` with eco1
     - ``clk_half`` to ``clk_half``
     - 586.2
     - 556.2
     - ``scan_lockup_1``
   * - ``svr_top`` with eco1
     - ``clk_half`` to ``clk_half_out``
     - 896.2
     - 866.2
     - ``blk_data[893]`` (port)
   * - ``svr_top`` with eco1
     - ``clk_quarter`` to ``clk_quarter``
     - 209.5
     - 119.5
     - ``u_tracker.rotation_y[11]``
   * - ``svr_top`` with eco1
     - ``clk_sample`` to ``clk_quarter``
     - 108.1
     - 108.1
     - ``u_tracker.coef_data[45]``
   * - ``svr_top`` with eco1
     - ``clk_quarter`` to ``clk_sample``
     - 119.8
     - 119.8
     - ``scan_out[36]`` (port)
   * - ``svr_top`` with eco1
     - ``clk_sample`` to ``clk_half``
     - 197.7
     - 197.7
     - ``u_framer.blk_data[445]``
   * - ``svr_top`` with eco1
     - ``clk_half`` to ``clk_sample``
     - 86.7
     - 86.7
     - ``scan_out[34]`` (port)
   * - ``svr_top`` with eco1
     - ``clk_fabric`` to ``clk_fabric``
     - 580.1
     - 580.1
     - ``u_regbank.fabric_gain[5]``

The top of release 1.0 gives the same figures within 1 ps. Only the same-clock classes of the
divided clocks move, by the 30 and 90 ps that the rule adds, and the tracker's rotation recurrence
keeps +119.5 ps. The lane's worst quarter-rate path is its sum output, whose port budget now carries
120 ps of uncertainty against the 30 ps of release 1.1. Paths across ratios and the fabric paths
keep their figures. No path of release 1.1 fails the rule, so the release stays as it is. Release
1.2 constrains both grades by the rule.
