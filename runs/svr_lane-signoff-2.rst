Lane sign-off with the lane-level bench
=======================================

The lane's whole sign-off run before this one was open on one check: its mutants caught 13 of 20
control mutants against a bar of 14. The survivors were the synchronous resets of the product,
four-sample sum and window total registers, and of the window copy. Through the top's ports a reset
is always long and these registers flush before anything reaches a block, so no run of the top's
bench could tell them apart.

The lane-level bench (``svr_lane_tb``, listed as an extra bench of the lane) drives ``rst_n`` and
``phase_align`` directly, applies resets of one, two, three and twelve cycles in traffic, and
compares every lane output in every cycle against its own reference, valid or not. With it the
mutants check caught 20 of 20 control mutants and 29 of 30 overall. The one survivor is the test
mode select of the quarter-rate clock mux stuck at 0, which no functional run can see.

The layout was not changed. The run was made with ``make svr_lane-signoff SIGNOFF_OPTIONS=--record``
and its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - control mutants caught
     - 65%
     - 100%
   * - all mutants caught
     - 86.7%
     - 96.7%
   * - verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS

Last lines of the run (full list in ``runs/excerpts/svr_lane-signoff.txt``)::

    PASS  slack        30 of 30 items passed, 71 s
    PASS  drc          3 of 3 items passed, 287 s
    PASS  ir           2 of 2 items passed, 310 s
    PASS  rtl          6 of 6 items passed, 388 s
    SIGNOFF PASS svr_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Note that only the design's own bench counts at a release. The lane's own bench is the top's bench
through ``dut.u_lane0``, whose mutants alone reach 65% of the control mutants, so a release run of
the lane would fail until the lane bench becomes the lane's own bench.
