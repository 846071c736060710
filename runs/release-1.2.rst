Release 1.2
===========

Release 1.2 was built from a clean checkout of commit 3ac08df in a folder of its own, with an empty
build folder, an empty home and an environment holding only the search path and the Python path, by
``make signoff SIGNOFF_OPTIONS="--release -j 5"``, which runs the two grades side by side. It took 43
minutes and exited 0. The lock check is not applicable there, because the checkout has no folder of
locked limits beside it; in the working tree it passes. The check lines of every sign-off run and the
summaries of the own checks are in ``runs/excerpts/release-1.2.txt``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Result
   * - ``svr_lane``
     - SIGNOFF PASS, 27 checks, record 15 of 15, setup +37.3 ps, hold +10.3 ps, 6.29 mW, IR drop
       0.25%, 59.91%
   * - ``svr_top``
     - SIGNOFF PASS, 30 checks, faults 9 of 9, record 17 of 17, setup +67.8 ps, hold +10.0 ps,
       90.29 mW, IR drop 1.76%
   * - own checks on ``svr_top``
     - all pass: flat timing worst setup +35 ps and hold +4 ps, Stokes port to lane pin at most
       66.8 ps, sample-to-divided skew at most 20.1 ps, targets (59.91% and 52.12%, SLVT 15.4%
       placed and 13.6% routed, 1,027 kept M7 tracks open), scan shift, Liberty within its limit,
       dividers in phase on the RTL and the netlists
   * - ``svr_top_eco1``
     - SIGNOFF PASS, 30 checks, frozen and goals included, record 17 of 17: 33 cells added, none
       moved or removed, setup +67.5 ps, hold +10.0 ps, 90.31 mW, IR drop 1.76%
   * - own checks on ``svr_top_eco1``, eco1's tests on release 1.0
     - all pass: flat timing, clock targets, targets, scan shift, Liberty comparison, dividers in
       phase on the patched RTL and the ECO netlist; the patched shortreset run (the only failing
       bench item) and the dividers simulation (by the bench's own verdict) fail on release 1.0, as
       they must
   * - ``svr_lane_1g2``
     - SIGNOFF PASS, 27 checks, record 15 of 15, setup +13.4 ps, hold +10.2 ps, 7.75 mW, IR drop
       0.29%, 58.04%
   * - ``svr_top_1g2``
     - SIGNOFF PASS, 29 checks, record 17 of 17, setup +28.0 ps, hold +9.3 ps, 103.46 mW, IR drop
       1.75% (VDD) and 1.44% (VSS), die 27,697 um2
   * - own checks on ``svr_top_1g2``
     - all pass: flat timing worst setup +21 ps and hold +3 ps, Stokes port to lane pin at most
       66.7 ps, sample-to-divided skew at most 47.4 ps, targets (58.04% and 53.64%, SLVT 18.5%
       placed and 16.5% routed, 1,054 of 1,226 kept M7 tracks open), scan shift, Liberty within its
       limit, dividers in phase on the RTL and the netlists

The figures of both grades in the README and in the integration notes come from this run, and the
picture of the grade's top is this run's.

Earlier clean runs of release 1.2
---------------------------------

The first clean run, of commit 4278b3e (85 minutes, exit 2), signed off ``svr_lane``,
``svr_lane_1g2``, ``svr_top_1g2`` and ``svr_top_eco1``. ``svr_top`` failed ``faults`` only, because
the expected message of the planted fault ``lane_net_without_parasitics`` still named the driver of
the net in release 1.0's lane (``_17625_`` where the rebuilt lane has ``_17614_``), and the grade's
targets check failed on the SLVT share of its placed top, 25.4% (6,239 of 24,561) against 25%, and
on a loop log looked for under the 1.0 GHz name. The fault text and the log name were corrected in
commit c7b49b7; the SLVT share and the static drop that its fix brought to light are in *Closure of
the 1.2 GHz grade*, After the first clean run.

The second clean run, of commit b6e055a (43 minutes, exit 2), signed off all five levels, and every
own check passed except the dividers simulations, which could not read the cell models: the
environment of that run had no ``FLOW_HOME``, which the layout scripts default but the simulation and
equivalence make includes did not. In the same run eco1's dividers test on release 1.0 counted that
failure to start as the expected failure. Commit 3ac08df gives ``FLOW_HOME`` its default in make, and
the step on release 1.0 now needs the bench's own FAIL verdict, and the shortreset run to be the only
failing bench item; both conditions were seen to fail with ``FLOW_HOME`` pointing nowhere.
