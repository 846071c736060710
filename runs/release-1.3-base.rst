Base layers of release 1.3
==========================

Release 1.3 adds spare-cell clusters and the metal revision to every level of both grades
(*Opaleye-SVR specification*, Metal-fix readiness). Each level was rebuilt from synthesis, and the runs
below decided its outline, its clock tree at the dividers, its grid and its closing stage. Figures are the
router's unless marked as sign-off's.

Outlines
--------

The 1.0 GHz lane routed at 59.91% of release 1.2's outline, and the spares add about one point, so it
takes a new outline. The first derivation used the growth from synthesis to routing of release 1.2
(1.065) and gave 205 rows of 890 sites. The lane routed at 57.64%, but placed at 55.37%, and the targets
check holds the placed lane to the band as well. The outline is now taken between placement and
routing (growth 1.044): 203 rows of 882 sites, 49.788 x 56.970 um. The top follows the lane: 413 rows of
4,209 sites, a die of 231.606 x 115.830 um, channels of 6.80 to 7.24 um.

The 1.2 GHz grade keeps release 1.2's outlines, in which the levels route within the bands with the
spares in.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Outline
     - Placed
     - Routed
     - Band
   * - ``svr_lane``, first derivation
     - 205 x 890
     - 55.37%
     - 57.64%
     - 58 +- 2
   * - ``svr_lane``
     - 203 x 882
     - 56.41%
     - 58.69%
     - 58 +- 2
   * - ``svr_top`` (free area)
     - 413 x 4,209
     - 50.31%
     - 52.20%
     - 52 +- 2
   * - ``svr_lane_1g2``
     - 207 x 899
     - 56.61%
     - 58.40%
     - 58 +- 2
   * - ``svr_top_1g2`` (free area)
     - 420 x 4,277
     - 51.9%
     - 53.77%
     - 52 +- 2

Spare clusters
--------------

The lane's grid placed 12 clusters in one row each. At the top the grid placed 27 (29 in the grade) and
the second pass 21 (19) more in the band under the lanes and in the channels, 11 of them in three rows
where the channel beside a lane is narrower than a cluster. Every register lies within 10.1 um of a
cluster in the lane and 18.5 um at the top (targets check, 1.0 GHz).

Divider loads at the top
------------------------

The first top in the new outline stopped at global route with setup -9.7 ps and hold -277.1 ps. The
hold miss was ``u_clocks.quarter_count[1]`` to ``u_clocks.align_stage2/SI``, a chain link from a divider
flop clocked ahead of the tree to a flop on the tree::

    u_clocks.quarter_count[1]$_DFF_P_/CLK      82.49
    load_slew31743/Y (BUFx2_ASAP7_75t_R)       185.03
    load_slew31744/Y (BUFx2_ASAP7_75t_R)       255.69
    u_clocks.align_stage2$_DFF_P_/SI           271.62
    clock network delay at the capture        558.75
    slack (VIOLATED)                          -276.67

Placement's slew repair had put the two buffers between the divider flop and everything it drives. The
tree step walks from the quarter-rate root back to the flop and took the buffers for part of the clock
path, so it found no other load to split off behind its load buffer, and hold repair could not pad the
path without delaying the root. The tree step now takes such buffers out before it splits the loads, and
the 1.0 GHz grade hands the divider's value to its other loads 70% of a tree late, as the 1.2 GHz grade
already did. The next run met both at global route, and the routed top had setup +57.5 ps.

Grid of the 1.0 GHz top
-----------------------

The first sign-off of the new top failed only the static drop on VSS::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 2.0383 % (at most 2), 14.3 mV at u_framer.u_sram15.u_macro (225.266, 92.232)

The north-east corner was the far end of the grid: with release 1.2's offset the last VSS strap on M8 lay
17 um below the core's north edge, and the worst nodes were the east SRAMs and the rows above them. The
M8 straps now start 6 um higher at the same pitch, so that each supply's first and last straps lie 10 to
14 um inside the core. The same layout with only that change, timed in a separate work tree, read VDD
1.84% -> 1.51% and VSS 2.04% -> 1.68%.

Flat timing of the 1.2 GHz grade
--------------------------------

The grade's own checks failed flat timing in shift at FF, where the lanes' sums reach the tracker's input
registers::

    crossing u_lane1 sums hold -6.06 clk_scan clk_scan u_lane1/u_sums.sum_s1[0]$_SDFF_PP0_/QN u_tracker.input_s1[12]$_DFF_P_/D
    u_lane2  sums   ... shift FF  9538 / -5

The top alone, which times each lane by its view, read these paths 17 ps better. The grade's closing
stage now keeps 28 ps of hold uncertainty at the tracker's input registers in shift, 20 ps more than the
constraints, and padded the paths (hold -4.8 ps on the routed wires before the closing repair, +8.1 ps
after it, with the extra uncertainty counted).

eco2's reference netlist
------------------------

The first sign-off of ``svr_top_eco2`` failed equivalence on 20 registers that eco2 does not touch::

    fail registers: 20 of 1980 registers' next states differ from the synthesised netlist: u_framer.valid_run[0], ...
    fail clocks: 1 of 1948 registers' clocks and edges differ from the synthesised netlist: u_tracker.input_full[0]

The unchanged start (eco1's top) failed in the same way against eco2's synthesis, while it passes against
eco1's, and both syntheses keep the same registers. The check's points file listed
``u_tracker.config_floor[*]`` as unmatched and ``u_regbank.power_floor[*]`` as found only in the layout:
the two hold the same values, and the start carries release 1.0's synthesis, whose cell suffixes differ
from those of a synthesis of the patched copy for 60 registers. The same layout passed the check with
another draw (``--seed 2``, 6 of 6 items). The reference netlist that the eco2 sign-offs read is now
eco2's synthesis with every register named as in the start (``scripts/start_register_names.py``, 60
names at 1.0 GHz, none in the grade), and the default draw passes (``svr_top_eco2`` SIGNOFF PASS, 30
checks). The equivalence checker proves the reference netlist equal to eco2's synthesized netlist,
netlist against netlist in seconds, and that netlist equal to the patched RTL.

What was not run
----------------

A direct proof of the routed eco2 netlist against the patched RTL with the equivalence checker, with and
without the synthesis stages as hints, ended inconclusive (exit 2: no relation found between the
registers, spare flops without partner). The proof rests on the chain of the sign-off's equivalence check
(layout against the reference netlist) and the checker's proof of the reference netlist.

eco2 in metal
-------------

The stage finds the register bank's nets by simulating the gates that depend only on the data-phase
registers, the synchronized reset and the two port buffers, and takes the cluster nearest the register
bank (cluster 20 at 1.0 GHz, 19 at 1.2 GHz). Its ten cells give the new register, its next state and the
read OR, which is spliced in at the input of the ``ahb_hrdata[4]`` port buffer. Bit 0 of the revision
moves to a spare tie-low net, and bit 1 to a spare inverter whose input stays on its tie-low net, because
sign-off counts a cell with no connected pin as absent, so the open spare TIEHI taken into use read as an
added cell. At 1.2 GHz ``ahb_hwdata[4]`` is taken behind the hold cell that the flow had already put after
its port buffer, since directly after the buffer the new flop's scan input held only 2 to 3 ps in shift at
FF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 GHz
     - 1.2 GHz
   * - spares used
     - cluster 20 (10 cells), ``spare_16_inv_0``
     - cluster 19 (9 cells), ``spare_28_tielo``, ``spare_28_inv_0``
   * - nets touched, routed wire
     - 24, 186 um
     - 24, 427 um
   * - new paths, worst hold (func and shift, SS / FF)
     - 62.8 / 21.9 ps
     - 86.0 / 33.2 ps
   * - new paths, worst setup at SS (func)
     - 627.9 ps
     - 603.6 ps
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - sign-off
     - SIGNOFF PASS, 30 checks, setup +88.5 ps, hold +8.8 ps
     - SIGNOFF PASS, 30 checks, setup +25.9 ps, hold +10.9 ps

The new flop joins chain 32 of the top (243 flops at 1.0 GHz, 244 at 1.2 GHz), and the scan shift
simulation passes on both eco2 tops. eco2's bench run ``resetseen`` fails on the base of release 1.3 in
both grades by the bench's own verdict (16 errors each), as the only failing item.
