Release 1.4
===========

Release 1.4 was built from a clean checkout of commit 2c75d6d in a folder of its own, with an empty
build folder, an empty home and an environment holding only the search path and the Python path, by
``make signoff SIGNOFF_OPTIONS="--release -j 5"``, which runs the two grades side by side. The
checkout stood beside the folder of locked limits, so each sign-off run's lock check ran and passed.
It took 127 minutes, with CI running on the same commit beside it, and exited 0. The check lines of
every sign-off run and the summaries of the own checks are in ``runs/excerpts/release-1.4.txt``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Result
   * - ``svr_lane``
     - SIGNOFF PASS, 28 checks, lock included, setup +25.7 ps, hold +9.8 ps, 5.753 mW (goal 5.77),
       IR drop 0.28% (VDD) and 0.31% (VSS)
   * - ``svr_top``
     - SIGNOFF PASS, 31 checks, faults included, setup +81.5 ps, hold +9.1 ps, 88.12 mW (goal 88.3),
       IR drop 1.38% (VDD) and 1.49% (VSS)
   * - own checks on ``svr_top``
     - all pass: flat timing worst setup +17 ps and hold +3 ps, Stokes port to lane pin at most
       68.3 ps, targets (lane 59.71%, top 52.12% of its free area, 1,057 of 1,207 kept M7 tracks open,
       87.57%)
   * - ``svr_top_eco1``
     - SIGNOFF PASS, 31 checks, frozen and goals included: 33 cells added, none moved or removed,
       56 nets rerouted, setup +74.5 ps, hold +9.1 ps, 88.14 mW
   * - own checks on ``svr_top_eco1``, the 1.0 GHz top before eco2
     - all pass
   * - eco1's tests on release 1.0
     - shortreset fails as expected
   * - revision against release 1.2's RTL
     - the synthesized top proved equal to its own RTL and to release 1.2's, with eco1's patch and
       without (equivalence checker, four proofs)
   * - ``svr_top_eco2``
     - SIGNOFF PASS, 31 checks, frozen and goals included: no cell added, removed, moved or
       resized, 26 nets rerouted, setup +74.5 ps, hold +9.1 ps, 88.14 mW, IR drop 1.38% and 1.49%;
       the synthesized netlist equal to the patched RTL, and the reference netlist equal to it
   * - own checks on ``svr_top_eco2``
     - all pass: flat timing worst setup +9 ps and hold +3 ps, Stokes port to lane pin at most
       68.3 ps, ``clk_sample`` arrival 354.6 to 383.6 ps at SS with 27.2 ps of skew, the five
       quarter-rate trees within 19.2 ps (SS) and 28.5 ps (FF), sample-to-divided skew at most
       43.8 ps, targets (lane 58.23% placed and 59.71% routed, top 50.28% and 52.16%, SLVT 15.4%
       placed and 13.7% routed, 1,057 kept M7 tracks open, spares within 10.27 and 18.23 um and in
       place, the eleven used spares left out of the tie rule), scan shift, Liberty within its limit,
       dividers in phase
   * - ``svr_lane_1g2``
     - SIGNOFF PASS, 28 checks, lock included, setup +27.5 ps, hold +10.1 ps, 7.024 mW (goal 7.40),
       IR drop 0.28% and 0.29%
   * - ``svr_top_1g2``
     - SIGNOFF PASS, 30 checks, setup +43.0 ps, hold +11.1 ps, 100.52 mW (goal 101.9), IR drop
       1.63% (VDD) and 1.42% (VSS)
   * - own checks on ``svr_top_1g2``, the 1.2 GHz top before eco2
     - all pass
   * - ``svr_top_1g2_eco2``
     - SIGNOFF PASS, 31 checks, frozen and goals included: no cell added, removed, moved or
       resized, 23 nets rerouted, setup +43.0 ps, hold +11.1 ps, 100.52 mW
   * - eco2's netlists in the grade
     - the synthesized netlist equal to the patched RTL, and the reference netlist equal to it
       (equivalence checker)
   * - own checks on ``svr_top_1g2_eco2``
     - all pass: flat timing worst setup +32 ps and hold +11 ps, Stokes port to lane pin at most
       67.7 ps, ``clk_sample`` arrival 374.0 to 396.8 ps at SS with 22.0 ps of skew, the five
       quarter-rate trees within 6.7 ps (SS) and 17.7 ps (FF), sample-to-divided skew at most
       32.9 ps, targets (lane 57.12% and 58.91%, top 52.03% and 53.89%, SLVT 19.7% placed and 17.5%
       routed, 1,054 of 1,226 kept M7 tracks open, 85.97%, spares within 10.83 and 18.54 um), scan
       shift, Liberty within its limit, dividers in phase
   * - eco2's new run on the base
     - ``resetseen`` fails in both grades by the bench's own verdict (16 errors each), as expected

The own checks are flat timing, clock targets, targets (with the spare, kept-track and
setup-uncertainty rows), scan shift through every chain, the Liberty comparison and the dividers in
phase on the RTL and the netlists. eco2 used eleven spares in each grade and rerouted 23 nets of its
own, with 198.4 um of new wire at 1.0 GHz and 189.6 um at 1.2 GHz (``route/nets.csv`` of the
stage). ``signoff/pending`` is empty.

``runs/signoff.csv``, which sign-off writes with ``--record``, held the 1.2 GHz figures of the
recording run, made before the grade's recovery kept 45 ps of setup. The three 1.2 GHz configurations
were therefore recorded again on this run's build, each by its own ``make ...-signoff
SIGNOFF_OPTIONS=--record``: ``svr_lane_1g2``, ``svr_top_1g2`` and ``svr_top_1g2_eco2`` gave SIGNOFF
PASS with the figures above. A first recording of ``svr_top_1g2``, started beside the lane's,
failed power, ir, levels and goals, because the lane's run emptied the folder from which the top
reads the lane's report; it was run again once the lane's had ended. The 1.0 GHz figures of the
recording run equal this run's.

CI ran on the same commit in a clean clone with an empty home (``.ci/run``), beside the sign-off
run: 14 steps passed in 33 minutes. It passed again on commit bf6b9c5, which adds the documents and
the figure record of this run: 14 steps in 25 minutes.

The pictures ``doc/images/svr_top.png``, ``doc/images/svr_top_1g2.png`` and
``doc/images/svr_top_eco2_spares.png`` come from this run's build. The first and the last were drawn
after the run from its routed databases, with the flow's picture steps.

.. figure:: ../doc/images/svr_top_eco2_spares.png

   eco2 on the 1.0 GHz top, from this run: the used cluster beside the register bank, the spare
   that drives the changed revision bit, and the new wires.
