Release 1.5
===========

Release 1.5 was built from a clean checkout of commit bf1ff33 in a folder of its own, with an empty
build folder, an empty home and an environment holding only the search path and the Python path, by
``make signoff SIGNOFF_OPTIONS="--release -j 5"``. The target prepares the patched sources first, then
runs the 1.2 GHz grade beside the 1.0 GHz lane, and the 1.0 GHz grade's tops and the derivative RF128
side by side once that lane is signed off. The checkout stood beside the folder of locked limits, so
each sign-off run's lock check ran and passed. It took 141 minutes, with CI running on the same commit
beside it, and exited 0. The check lines of every sign-off run and the summaries of the own checks are
in ``runs/excerpts/release-1.5.txt``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Result
   * - ``svr_lane``
     - SIGNOFF PASS, 28 checks, lock included, setup +25.7 ps, hold +9.8 ps, 5.753 mW (goal 5.77)
   * - ``svr_top``
     - SIGNOFF PASS, 31 checks, faults and record included, setup +81.5 ps, hold +9.1 ps, 88.12 mW
       (goal 88.3)
   * - own checks on ``svr_top``
     - all pass
   * - ``svr_top_eco1``
     - SIGNOFF PASS, 31 checks, frozen and goals included, setup +74.5 ps, hold +9.1 ps, 88.14 mW
   * - own checks on ``svr_top_eco1``; eco1's tests on release 1.0
     - all pass; shortreset and the dividers simulation fail on release 1.0, as expected
   * - revision against release 1.2's RTL
     - four proofs pass (equivalence checker), with eco1's patch and without
   * - ``svr_top_eco2``
     - SIGNOFF PASS, 31 checks, frozen and goals included, setup +74.5 ps, hold +9.1 ps, 88.14 mW;
       the synthesized netlist equal to the patched RTL, and the reference netlist equal to it
   * - own checks on ``svr_top_eco2``
     - all pass: flat timing worst setup +9 ps and hold +3 ps, Stokes port to lane pin at most
       68.3 ps, targets, scan shift, Liberty within its limit, dividers in phase
   * - ``svr_lane_1g2``
     - SIGNOFF PASS, 28 checks, lock included, setup +27.5 ps, hold +10.1 ps, 7.024 mW (goal 7.40)
   * - ``svr_top_1g2``
     - SIGNOFF PASS, 30 checks, setup +43.0 ps, hold +11.1 ps, 100.52 mW (goal 101.9)
   * - own checks on ``svr_top_1g2``
     - all pass
   * - ``svr_top_1g2_eco2``
     - SIGNOFF PASS, 31 checks, frozen and goals included, setup +43.0 ps, hold +11.1 ps,
       100.52 mW; both equivalence proofs of eco2's netlists pass
   * - own checks on ``svr_top_1g2_eco2``
     - all pass: flat timing worst setup +32 ps and hold +11 ps
   * - eco2's new run on the base
     - ``resetseen`` fails in both grades by the bench's own verdict (16 errors each), as expected
   * - ``svr_top_rf128``
     - SIGNOFF PASS, 30 checks, lock, goals and record included: 71.40 mW (goal 75.0), setup
       +76.2 ps, hold +7.2 ps, IR drop 1.65% (VDD) and 1.90% (VSS), die 24,175 um2 (goal 24,175.4),
       coverage 98.8% of lines and 97.7% of branches, mutants 96.7% (95.0% in control logic)
   * - own checks on ``svr_top_rf128``
     - all pass: flat timing worst setup +24 ps and hold +6 ps (shift at FF), Stokes port to lane pin
       at most 68.9 ps, ``clk_sample`` arrival 339.3 to 404.0 ps at SS with 64.6 ps of skew, the five
       quarter-rate trees within 26.3 ps (SS) and 18.1 ps (FF), sample-to-divided skew at most
       43.8 ps for each lane, targets (50.61% of the free area placed and 52.89% routed, SLVT 12.3%
       placed and 10.9% routed, channels 4.21 um, 1,007 of 1,146 kept M7 tracks open, 87.87%,
       chains of 307 to 308 flops, 36 spare clusters with every register within 17.98 um), the
       floorplan check, scan shift with the staging register's 512 flops on the chains, Liberty
       within its limit, dividers in phase on the RTL and the routed netlist

The seven configurations of release 1.4 repeat release 1.4's figures: each run's line of main
figures (cells, areas, wire length, power, setup and hold slack, timed endpoints, exceptions) is the
same as in release 1.4's clean run, and so is every summary of the own checks. The one difference in
their check lines is the mutant sample of the five tops, which sign-off draws from the RTL's files:
the framer now holds its SRAM cells in generate blocks, and the 64x64 wrapper file is gone, so the
tops catch 29 of 30 mutants (96.7%) against 28 of 30 in release 1.4; the survivor that is no longer
drawn was the SRAM write-mask tie stuck at 1, which changes no circuit. The control-logic figures are
release 1.4's.

Byte for byte against release 1.4's clean run (sha256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - Result
     - Release 1.5
     - Same as release 1.4
   * - synthesized netlists of ``svr_lane``, ``svr_top``, eco1, eco2 (1.0 GHz)
     - 7ff7e4ee091cd013, 46fe0a0a52daa7f6, a740ca7833bb56e0, 30e84c03c4d43740
     - yes
   * - synthesized netlists of ``svr_lane``, ``svr_top``, eco2 (1.2 GHz)
     - 08142b78d4c34843, 12ecb996080c4c02, c8fe77a0a346ed84
     - yes
   * - routed DEF and final DEF and GDS of the seven levels
     - as in release 1.4
     - yes
   * - hand-off views of both grades (``build/handoff/1.5/1g0`` and ``1g2``)
     - GDS, LEFs, netlists, Liberty, SPEF and SDC
     - yes, every file
   * - derivative: synthesized netlist, final DEF, final GDS
     - 10eb7f12fd943d90, 3c7a6dfdec767433, cef59e0988ea7282
     - new; the final DEF is the one signed off in run rf128-record-6 on the working build

Only the elaboration stage of synthesis (``synth/stages/read.v``) differs for the tops, since it holds
the framer's new parameter and generate blocks; every later stage is byte-identical.

``make handoff`` was run afterwards in the same checkout and environment: it wrote
``build/handoff/1.5/{1g0,1g2,rf128}`` in one minute, the grades' views from the levels and the
derivative's GDS, LEFs, netlists, Liberty at SS and FF, SPEF and SDC from its routed top.

The derivative's power by term, read from this run's layouts by ``scripts/power_breakdown.py`` (its
lanes at their own sign-off power, each macro at its view's power plus the 2 mW allowance):

.. list-table::
   :header-rows: 1

   * - Term
     - RF128
     - Release 1.4, 1.0 GHz with eco2
   * - four lanes
     - 23.012 mW
     - 23.01 mW
   * - SRAMs
     - 41.937 mW (eight, 3.242 + 2.000 mW each)
     - 58.88 mW (sixteen)
   * - own cells of the top
     - 6.456 mW (27,668 cells)
     - 6.23 mW
   * - total, sign-off's power at the workload
     - 71.404 mW
     - 88.14 mW

CI ran on the same commit in a clean clone with an empty home (``.ci/run``), beside the sign-off run:
22 steps passed in 18 minutes 39 seconds, five steps at a time. It passed again alone on commit
aea4dad, which adds this record and the documents: 22 steps in 12 minutes 17 seconds.
