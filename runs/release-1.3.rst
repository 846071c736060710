Release 1.3
===========

Release 1.3 was built from a clean checkout of commit 974735a in a folder of its own, with an empty
build folder, an empty home and an environment holding only the search path and the Python path, by
``make signoff SIGNOFF_OPTIONS="--release -j 5"``, which runs the two grades side by side. It took
67 minutes and exited 0. The lock check is not applicable there, because the checkout has no
folder of locked limits beside it; in the working tree it passes. The check lines of every sign-off
run and the summaries of the own checks are in ``runs/excerpts/release-1.3.txt``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Result
   * - ``svr_lane``
     - SIGNOFF PASS, 27 checks, setup +28.6 ps, hold +12.0 ps, 6.27 mW, IR drop 0.33% (VDD) and
       0.31% (VSS)
   * - ``svr_top``
     - SIGNOFF PASS, 30 checks, faults 12 of 12, setup +88.5 ps, hold +8.8 ps, 90.26 mW, IR drop
       1.51% (VDD) and 1.68% (VSS)
   * - own checks on ``svr_top``
     - all pass
   * - ``svr_top_eco1``
     - SIGNOFF PASS, 30 checks, frozen and goals included: 33 cells added, none moved, removed or
       resized, 49 nets rerouted, setup +88.5 ps, hold +8.8 ps, 90.27 mW
   * - own checks on ``svr_top_eco1``, the 1.0 GHz top before eco2
     - all pass
   * - eco1's tests on release 1.0
     - shortreset fails as the only bench item, and the dividers bench by its own verdict
   * - revision against release 1.2's RTL
     - the synthesized top proved equal to its own RTL and to release 1.2's, with eco1's patch and
       without (equivalence checker, four proofs)
   * - ``svr_top_eco2``
     - SIGNOFF PASS, 30 checks, frozen and goals included: no cell added, removed, moved or
       resized, 24 nets rerouted, setup +88.5 ps, hold +8.8 ps, 90.28 mW, IR drop 1.51% and 1.68%;
       the synthesized netlist equal to the patched RTL, and the reference netlist equal to it
   * - own checks on ``svr_top_eco2``
     - all pass: flat timing worst setup +35 ps and hold +9 ps, Stokes port to lane pin at most
       66.8 ps, sample-to-divided skew at most 36.6 ps, targets (58.69% and 52.20%, SLVT 15.2%
       placed and 13.5% routed, 1,031 kept M7 tracks open, spares within reach and in place, the
       eleven used spares left out of the tie rule), scan shift with the new flop on chain 32, Liberty
       within its limit, dividers in phase
   * - ``svr_lane_1g2``
     - SIGNOFF PASS, 27 checks, setup +11.7 ps, hold +10.4 ps, 7.79 mW, IR drop 0.30% and 0.32%
   * - ``svr_top_1g2``
     - SIGNOFF PASS, 29 checks, setup +25.9 ps, hold +10.9 ps, 103.43 mW, IR drop 1.65% (VDD) and
       1.43% (VSS)
   * - own checks on ``svr_top_1g2``, the 1.2 GHz top before eco2
     - all pass
   * - ``svr_top_1g2_eco2``
     - SIGNOFF PASS, 30 checks, frozen and goals included: no cell added, removed, moved or
       resized, 26 nets rerouted, setup +25.9 ps, hold +10.9 ps, 103.43 mW
   * - eco2's netlists in the grade
     - the synthesized netlist equal to the patched RTL, and the reference netlist equal to it
       (equivalence checker)
   * - own checks on ``svr_top_1g2_eco2``
     - all pass: flat timing worst setup +20 ps and hold +7 ps, sample-to-divided skew at most
       46.1 ps, targets (58.40% and 53.82%, SLVT 19.7% placed and 17.6% routed, 1,054 kept M7
       tracks open), scan shift, Liberty within its limit, dividers in phase
   * - eco2's new run on the base
     - ``resetseen`` fails in both grades by the bench's own verdict (16 errors each), as the only
       failing item

The own checks are flat timing, clock targets, targets (with the spare and setup-uncertainty rows),
scan shift through every chain, the Liberty comparison and the dividers in phase on the RTL and the
netlists. ``make handoff`` then wrote the views of both grades with eco2 into ``build/handoff/1.3``.

The same commit passed CI in a clean clone with an empty home (``.ci/run``, 13 steps, 862 s, run
beside the sign-off run).

.. figure:: ../doc/images/svr_top_eco2_spares.png

   eco2 on the 1.0 GHz top, from this run: the used cluster beside the register bank, the spare inverter
   that drives revision bit 1 in the channel west of ``u_lane0``, and the new wires.
