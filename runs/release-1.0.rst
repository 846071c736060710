Release 1.0 from a clean checkout
=================================

The release was rebuilt from a fresh clone of the repository with an empty build folder, by
``make signoff`` and then ``make handoff``. The layouts, both sign-off runs and the own checks
repeated the figures of the signed-off runs (svr_lane-signoff-4 and 5, svr_top-signoff-8 and 9).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff``, whole
     - exit 0, 44 minutes on four layout threads, beside another sign-off run
   * - sign-off of ``svr_lane``
     - SIGNOFF PASS, setup +36.6 ps, hold +10.5 ps, 6.196 mW, record compared
   * - sign-off of ``svr_top``
     - SIGNOFF PASS, setup +57.6 ps, hold +9.4 ps, 89.842 mW, record compared
   * - own checks
     - flat-timing, clock-targets, targets, scan-shift, liberty-check and dividers (RTL and
       netlists) PASS
   * - GDS of each level
     - byte for byte equal to the GDS of the signed-off runs
   * - ``make handoff``
     - every view written into ``build/handoff``

The lock check is not applicable in such a clone, because the locked limits it compares against lie
outside the repository. The release runs of both levels (svr_lane-signoff-5 and svr_top-signoff-9)
ran in the working checkout, where the lock check passed.
