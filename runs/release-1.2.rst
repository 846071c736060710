Release 1.2
===========

Release 1.2 was built from a clean checkout of commit 4278b3e in a folder of its own, with an empty
build folder and an empty home, by ``make signoff SIGNOFF_OPTIONS="--release -j 5"``, which runs the
two grades side by side. The lock check is not applicable there, because the checkout has no folder
of locked limits beside it; in the working tree it passes.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Result
   * - ``svr_lane``
     - SIGNOFF PASS, 27 checks, setup +37.3 ps, hold +10.3 ps, 6.29 mW, IR drop 0.25%, 59.91%
   * - ``svr_top``
     - SIGNOFF FAIL: 29 checks passed, ``faults`` 8 of 9. The planted fault
       ``lane_net_without_parasitics`` caught the damage, but its expected message still named the
       driver of the net in release 1.0's lane (``_17625_``), which the rebuilt lane calls
       ``_17614_``. Setup +67.8 ps, hold +10.0 ps, 90.29 mW, IR drop 1.76%, record 17 of 17
   * - ``svr_top`` again, commit c7b49b7
     - ``signoff run signoff/svr_top.toml --release`` on the same build, in the same checkout pulled to
       c7b49b7: SIGNOFF PASS, 30 checks, faults 9 of 9, record 17 of 17
   * - own checks on ``svr_top``
     - all pass: flat timing worst setup +35 ps and hold +4 ps, Stokes port to lane pin at most
       66.8 ps, sample-to-divided skew at most 20.1 ps, targets (59.91% and 52.12%, SLVT 13.6%,
       1,027 kept M7 tracks open), scan shift, Liberty within its limit, dividers in phase
   * - ``svr_top_eco1``
     - SIGNOFF PASS, 30 checks, frozen and goals included, record 17 of 17: 33 cells added, none
       moved or removed, 78 nets rerouted, setup +67.5 ps, hold +10.0 ps, 90.31 mW, IR drop 1.76%
   * - own checks on ``svr_top_eco1``, eco1's tests on release 1.0
     - all pass: flat timing, clock targets, targets, scan shift, Liberty comparison, dividers in
       phase on the patched RTL and the ECO netlist; the patched shortreset run and dividers
       simulation fail on release 1.0, as they must
   * - ``svr_lane_1g2``
     - SIGNOFF PASS, 27 checks, setup +13.4 ps, hold +10.2 ps, 7.75 mW, IR drop 0.29%, 58.04%
   * - ``svr_top_1g2``
     - SIGNOFF PASS, 29 checks, record 15 of 15, setup +61.3 ps, hold +8.4 ps, 103.59 mW, IR drop
       1.92%, die 27,697 um2
   * - own checks on ``svr_top_1g2``
     - flat timing (worst setup +30 ps, hold +8 ps, Stokes at most 66.7 ps), clock targets
       (sample-to-divided skew at most 47.4 ps), scan shift, Liberty comparison and dividers in
       phase pass. Targets fails on two items: the SLVT share of the placed top, 25.4% (6,239 of
       24,561) against 25% (22.4% routed), and the rotation loop, not measured because the check
       looked for the loop log under the 1.0 GHz name. With the log name fixed (commit c7b49b7) the
       check, run again on the same build, reads 25 cycles; the SLVT item stays open in
       ``signoff/pending``

The whole run took 85 minutes and exited 2, because of the ``svr_top`` fault text and the grade's
targets check above. The figures of both grades in the README and in the integration notes come from
this run.
