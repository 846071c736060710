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
