Release 1.1
===========

Release 1.1 is release 1.0 with eco1. It was rebuilt from a clean checkout of commit dc702ef in a
folder of its own, with an empty build folder, by ``make signoff SIGNOFF_OPTIONS=--release``. The run
took 60 minutes and exited 0. The lock check is not applicable there, because the checkout has no
folder of locked limits beside it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Result
   * - ``svr_lane``
     - SIGNOFF PASS, 27 checks, record 15 of 15, setup +36.6 ps, hold +10.5 ps, 6.196 mW
   * - ``svr_top`` (release 1.0)
     - SIGNOFF PASS, 30 checks, faults 9 of 9, record 17 of 17, setup +57.6 ps, hold +9.4 ps,
       89.842 mW
   * - own checks on ``svr_top``
     - all pass, flat timing worst setup +29 ps and hold +10 ps
   * - ``svr_top_eco1``
     - SIGNOFF PASS, 30 checks, frozen 7 of 7, goals 6 of 6, record 17 of 17, setup +57.4 ps,
       hold +9.4 ps, 33 cells added, none moved or removed
   * - own checks on ``svr_top_eco1``
     - all pass: flat timing worst setup +29 ps and hold +10 ps, Stokes port to lane pin at most
       59.2 ps, clk_sample skew 33.5 ps at SS, sample-to-divided skew at most 37.8 ps, scan chains
       238 to 254 flops, Liberty within 0.9 ps, dividers in phase on the patched RTL and the ECO
       netlist

The GDS files of ``svr_lane``, ``svr_top`` and ``svr_top_eco1`` and the ECO's DEF have the same
sha256 as those of the runs that this release's README quotes (``svr_top_eco1.gds``
977fef13917fbf45..., ``svr_top.gds`` a680ff47ec54982d..., ``svr_lane.gds`` 42bfa6758e1ee093...).

In the same checkout at commit ca1cbae, ``make eco1-on-release-1.0`` ran the patched shortreset run
and dividers simulation on the RTL of release 1.0, and both failed as they must (excerpt in
``runs/excerpts/eco1-release-1.0.txt``). ``make handoff`` then wrote the views of release 1.1 into
``build/handoff/1.1`` and ``make handoff-1.0`` those of release 1.0 into ``build/handoff/1.0``. The
GDS of each equals its level's final GDS, and the two LEF abstracts of the top are identical, since
the ECO keeps the outline and the pins.
