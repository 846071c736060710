Top sign-off and the project's own checks
=========================================

The routed top (scripts of commit 37c097c, with the lanes' routed views) went through a whole sign-off
run and then the project's own checks. The sign-off verdict is SIGNOFF OPEN: 28 checks pass and one is
open.

The open check is ``electrical:port_buffers``. The 512 ``stokes_data`` and 4 ``stokes_valid`` ports
meet the lanes' input pins with no buffer between, because the lanes stand on the south edge of the
core and no row lies under them for a port buffer. The fix is a floorplan change: about two rows
(2.2 um) under each lane, with the die 2.2 um taller, so that a buffer per port fits below the lane's
input registers. It was not made in this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - setup slack, func SS
     - +80.9 ps
     - 0
   * - hold slack, func FF
     - +9.2 ps
     - 0
   * - router and DRC violations
     - 0 and 0
     - 0
   * - static IR drop
     - 1.68 %
     - 2.0 %
   * - power on the workload
     - 90.0 mW (83.4 mW in the lanes and SRAMs)
     -
   * - mutants caught, all and control
     - 90 % and 90 %
     - 85 % and 70 %

The project's own checks (excerpts in ``runs/excerpts/``) read the same layout:

- Flat timing: every boundary crossing of every lane meets setup and hold at SS and FF in both modes
  (least setup +104 ps on lane 1's scan crossing at func SS, least hold +10 ps on lane 0's scan
  crossing at func FF). The worst
  paths overall are hold misses of the top's own scan inputs into scan flops: -35 ps func SS and -44 ps
  shift SS, ``scan_in[32..37]`` to ``SI`` pins in the tracker, framer and register bank. Sign-off,
  which times the top with the lanes' timing views and its own extraction, did not report them; the
  difference was not analysed. This is open.
- Clock targets: insertion delay at most 498 ps (SS) against 600 and 700 ps, the five quarter-rate
  trees within 83 ps, the sample-to-divided skew at most 98 ps per lane at SS and 43 ps at FF. Path
  skew within ``clk_sample`` is 109 ps and within ``clk_half`` 118 ps at SS, over the 100 ps limit.
  This is open.
- Targets: lanes 59.2 % routed, channels 6.4 to 6.9 um, SLVT 9.7 % (lane) and 16.8 % (top), chains of
  177 to 242 flops, loop 25 cycles, all met. The top's routed free utilization is 55.6 % against
  52 +- 2 %, and the class of every third M7 track carries two signal tracks (the straps take some of
  the reserved tracks, and the router used the neighbouring ones). Both are open.
- Scan shift: a pattern passes through all 40 chains with the lane netlists inside the top.
