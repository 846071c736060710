ECO eco1 on the routed top
==========================

eco1 makes every assertion of ``rst_sample_n`` that the synchronizer samples a complete datapath
reset (specification, Resets, Short pulses). The RTL change is ``eco/eco1/rtl.patch``: an 11-bit
extension register and the flop ``reset_released_previous`` hold the synchronized reset for 12
cycles from each assertion, and the divider history clears whenever the held reset falls. The
synchronizer and the registers that drive ``rst_n``, ``phase_align`` and the top's datapath-reset
stages are unchanged. The stage runs on ``build/svr_top/final/svr_top.odb`` of release 1.0 (runs
svr_top-signoff-8 and 9).

Patch
-----

Synthesis of the patched RTL gives the change 35 cells (``scripts/eco_patch_size.py``): the 12 new
registers, the 11 gates that load and shift the extension, and the 12 gates behind them that take
the held reset. The stage writes the same logic by hand in ``eco/eco1/route.tcl``, with the
registers named as synthesis names them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Added
     - Function
   * - ``u_clocks.reset_released_previous``, 11 ``u_clocks.reset_extension`` flops (SDFHx1)
     - the previous synchronized reset and the extension, on the scan chain ahead of
       ``reset_history[7]``, clocked from the leaf of the reset history
   * - OR2, NOR2 and 10 NAND2
     - load of the extension on an assertion, and its shift
   * - NAND2 and AND2
     - the held reset in both polarities, from the last extension bit and the synchronized reset
   * - 7 AND2
     - the divider history shifts only while the held reset is asserted

The three loads of the synchronized reset (the history's first inverter, the divider request's
NOR2 and the datapath request's AND5) move to the held reset. Every start cell is locked while the
detailed placer legalizes the 33 new cells. Global routing runs incrementally, and the wires of the
11 nets whose pins changed are destroyed before detailed routing, which needed four passes and
ended with no violation. Hold and setup met the margins on the routed wires (hold +10.7 ps, setup
+42.2 ps in the stage's own extraction), so the repair round with every start cell and net marked
dont_touch did not run.

Failed on the way
-----------------

The first build named the new flops ``u_clocks.reset_extension[0]$_DFF_P_``. The database stores
the older names with escaped brackets, and DEF reads a plain bracket as a bus index, so sign-off's
parasitics check found 25 loaded nets without parasitics (the new flops' nets and the clock leaf
that they joined). The names are now written escaped, and the check passes.

Results
-------

Sign-off of ``svr_top_eco1`` (run svr_top_eco1-signoff-1), against run svr_top-signoff-8 of release
1.0 on the same outline:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - eco1
   * - cells added, removed, moved
     - -
     - 33, 0, 0 (goal at most 53, 0, 0)
   * - nets rerouted
     - -
     - 53
   * - setup, SS
     - +57.6 ps
     - +57.4 ps
   * - hold, FF
     - +9.4 ps
     - +9.4 ps
   * - power at the workload
     - 89.84 mW
     - 89.86 mW
   * - static IR drop
     - 1.76 %
     - 1.76 %
   * - mutants, all and control
     - 28 of 30, 19 of 20 (release 1.0 bench)
     - 28 of 30, 19 of 20 (patched bench)
   * - frozen: ports, pins, pin order, outline, placement, clock tree
     - -
     - unchanged, 12 new flops on the clock tree as listed

The whole run (``make svr_top_eco1-signoff``, with ``--record``) passed 30 checks, with antenna,
rebuilt, faults and record not applicable::

    PASS  frozen       7 of 7 items passed, 142 s
    PASS  equiv        6 of 6 items passed, 648 s
    PASS  gatesim      22 of 22 items passed, 734 s
    PASS  mutants      2 of 2 items passed, 930 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS svr_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The own checks on the ECO layout (``make eco1-own-checks``) all pass. Flat timing gives worst setup
+26 ps and hold +9 ps, against +29 and +10 ps in release 1.0, with the lane's own extraction
standing in for its sign-off export, which was older than the lane's rebuilt layout in this run.
The clean run of release 1.1 (runs/release-1.1.rst), which reads both levels' sign-off exports,
gives +29 and +10 ps, as in release 1.0.
Chain 38 holds the 12 new flops (254 flops) and shifts clean.

The repair round of the stage (every start cell and net marked dont_touch) did not run, so it is
untested on this design. The equivalence check of the patched synthesis in CI (``make equiv-eco1``)
covers the patch's logic before layout, and sign-off's equivalence covers the ECO netlist.

Rerouted nets
-------------

The 53 rerouted nets of the frozen check are the 33 new nets, the 11 nets whose wires the stage
destroys, and 9 nets whose pins did not change. Seven of the 9 ran over three of the new flops, and
the detailed router moved them in its first repair pass to clear shorts and spacing violations
against the flops' M2 pins and blockages. The other two made way for a new net,
``eco1_extension_next_0``, while it was being repaired. Incremental global routing, the fill and the
finish stage moved no wire, since the routed and final databases hold the same wires and all 9 still
had their 1.0 wires after the initial pass.

The nets were found by comparing the wires of every net in the DEF of the 1.0 top and of the ECO,
read as the frozen check reads them, which gives the same 53 nets. The stage was then run again
outside the build tree with a snapshot of the layout after each detailed-routing pass, and each
snapshot was put through the router's rule check. After pass 0 exactly the 44 nets of the change had
new wires, and the check shows the old wires of the 9 against the new cells, for example::

    violation type: Short
        srcs: net:_01852_ net:eco1_extension_next_5
        bbox = (20.9120, 62.5140) - (21.0640, 62.5320) on Layer M2
    violation type: Short
        srcs: net:_03014_ inst:u_clocks.reset_released_previous$_DFF_P_
        bbox = (41.0560, 61.9380) - (41.9400, 61.9560) on Layer M2

Pass 1 moved the first seven nets of the table and ``clknet_leaf_2_clk_quarter_tap_net``, and pass 2
moved ``net37044``. Every marker lies on a pin or blockage shape of the new flop named in the table,
at the place that the route database gives the flop. Coordinates are in um.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Net
     - Change
     - Cause
   * - ``_01852_`` (``reset_history[7]`` QN to ``_43341_`` and the scan input of
       ``u_framer.input_data[53]``)
     - the M2 wire at y 62.523 is bridged on M4 over x 20.709 to 21.285 and 22.149 to 22.617,
       +0.13 um of wire and 8 more vias
     - four shorts with the M2 D and SI pins of ``reset_extension[5]`` and ``reset_extension[9]``
   * - ``_03014_`` (lane 0 ``sum_s3[1]``)
     - the M2 wire at y 61.947 drops to y 61.515 from x 40.869 to 41.697, +0.86 um
     - shorts with the M2 blockages of ``reset_released_previous``
   * - ``_03018_`` (lane 0 ``sum_s3[5]``)
     - the M2 link at y 62.019 moves to y 61.443 with a step on M4, +1.15 um
     - short with an M2 blockage of ``reset_released_previous``
   * - ``net36580`` (``max_length36580`` to ``hold38768``)
     - the M2 wire at y 61.911 drops to y 61.479 from x 40.833 to 41.841, +0.86 um
     - short with an M2 blockage of ``reset_released_previous``
   * - ``_03038_`` (lane 0 ``sum_s2[1]``)
     - the M2 end and its via stack to M4 move 0.5 um west, to x 41.085, same length
     - short with the SE pin of ``reset_released_previous`` (``net36563``)
   * - ``clknet_leaf_4_clk_sample_tap_net`` (leaf of the reset synchronizer and register bank)
     - the M2 stub at y 62.055 ends at x 42.381 and is reached by a new M3 jog from y 62.325, same
       length, one via more
     - short with the same SE pin
   * - ``_24459_`` (``_43241_`` to ``reset_history[0]`` D)
     - an 18 nm M2 patch beside its via at (23.445, 63.639)
     - end-of-line and corner spacing to the SE pin of ``reset_extension[3]``, 8 nm away
   * - ``clknet_leaf_2_clk_quarter_tap_net`` (leaf to ``scan_lockup_2``)
     - the M3 jog and its vias move 72 nm east, to x 41.121, same length
     - no violation of its own. In pass 1 ``eco1_extension_next_0`` was routed again for an
       end-of-line violation with ``_24159_`` and took its M3 track
   * - ``net37044`` (``load_slew37044`` to ``load_slew37045``)
     - the M2 end at y 62.757 moves to y 62.559 from x 40.833 to 41.157, +0.19 um of wire and 2 more
       vias
     - no violation of its own. In pass 2 ``eco1_extension_next_0`` took this M2 track to clear its
       short with ``net39154`` left by pass 1

The repeat of the stage is not identical to the recorded run. It gives the same pass counts (15, 3, 1
and 0 violations) and exactly the same wires for the 9 nets, but 5 of the 44 nets of the change differ
in detail, so the order of the passes above is that of the repeat. The recorded run keeps no report of
each pass. The rule check of the pass-0 snapshot lists 18 markers (10 shorts and 8 spacing) where the
router counted 15 (4 shorts and 11 spacing), and that difference was not traced. Why the router moved
``clknet_leaf_2_clk_quarter_tap_net`` and ``net37044`` rather than ``eco1_extension_next_0`` is a matter
of its costs, which no report shows. ``net37044`` is also named in one of the 3 markers of the stage's
congestion report, but the router logs that these are left from an earlier global route, and that marker
lies at x 62, 21 um from the part that moved. The two clock leaves keep their loads and length, and the
frozen check compares the clock tree by its connections and cell places, so only sign-off timing covers
their new wires.
