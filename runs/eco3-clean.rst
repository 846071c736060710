Clean sign-off with eco3
========================

The whole sign-off was built from a clean checkout of commit e85ada7 in a folder of its own, with an
empty build folder, an empty home and an environment holding only the search path and the Python
path, by ``make signoff SIGNOFF_OPTIONS="--release -j 5"``. The checkout stood beside the folder of
locked limits, so each sign-off run's lock check ran and passed. It took 149 minutes, with CI running
on the same commit beside it (26 of 26 steps passed in 29 minutes), and exited 0. The check lines of
every sign-off run and the summaries of the own checks are in ``runs/excerpts/eco3-clean.txt``
(scripts/signoff_excerpt.py, from the three logs of the run).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Result
   * - the eight configurations of release 1.5 (``svr_lane``, ``svr_top``, ``svr_top_eco1``,
       ``svr_top_eco2``, ``svr_lane_1g2``, ``svr_top_1g2``, ``svr_top_1g2_eco2``, ``svr_top_rf128``)
     - SIGNOFF PASS, each with release 1.5's figures (setup, hold and power as in
       ``runs/release-1.5.rst``)
   * - ``svr_top_eco3``
     - SIGNOFF PASS, 31 checks, lock, frozen, goals and record included, setup +74.0 ps, hold
       +9.1 ps, 88.14 mW, 0 cells added, removed, moved or resized
   * - ``svr_top_1g2_eco3``
     - SIGNOFF PASS, 31 checks, setup +35.4 ps, hold +11.1 ps, 100.52 mW, 0 cells added, removed,
       moved or resized
   * - ``svr_top_rf128_eco3``
     - SIGNOFF PASS, 31 checks, setup +74.4 ps, hold +7.2 ps, 71.41 mW, 0 cells added, removed,
       moved or resized
   * - own checks on every top before and after eco2, after eco3, and on the derivative with and
       without eco3
     - all pass; flat timing with eco3: +9 / +3 ps (1.0 GHz), +24 / +11 ps (1.2 GHz), +24 / +6 ps
       (RF128)
   * - eco1's, eco2's and eco3's new tests on the bases they fix
     - all fail there, as they must (eco3: the four-state reset run and the all-ones start on eco2's
       RTL)
   * - equivalence proofs
     - 16 of 16 pass, among them ``equiv-eco3-1g0-revised`` and ``equiv-eco3-rf128-revised``

Byte for byte (sha256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - Result
     - This run
     - Same as
   * - the eight synthesized netlists of release 1.5 (seven as in release 1.4, and the
       derivative's), and the derivative's final DEF and GDS
     - as in ``runs/release-1.5.rst`` (for example 46fe0a0a52daa7f6 for the 1.0 GHz top,
       3c7a6dfdec767433 for the derivative's final DEF)
     - release 1.5's clean run
   * - final DEF of ``svr_top_eco3``, ``svr_top_1g2_eco3``, ``svr_top_rf128_eco3``
     - 8b28c38feaadb665, eb15d8d592be9d17, ee4c5121641bc5a9
     - the working build's, signed off in runs eco3-1g0-record, eco3-1g2-record and
       eco3-rf128-record
   * - final GDS of the same three
     - 5b848641a2a5a8ca, 2e17d9251863a58a, 6716478ba54b8777
     - the working build's
   * - eco3's synthesized tops (1.0 GHz, 1.2 GHz, RF128) and revised netlists (1.0 GHz, RF128)
     - f0ba2fe9add64ae9, bf9f7390ad6bcd65, 6be447c61d861b63; 7620eaa8e968acdd, 1210711117f39aed
     - the working build's

The pictures of eco3's spares in the README come from the working build's final DEFs, which this run
repeats byte for byte.
