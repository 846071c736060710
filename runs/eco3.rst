eco3: the block output enable
=============================

The case
--------

At the first reset after power-up, ``rst_sample_n`` is low from before the first sample edge. The
sequencer's divider history clears only at an edge at which the held reset is low, so ones that it
powers up with stay, and the divider request can rise in the first cycles. The dividers then stop
before the half-rate registers have had an edge in reset. Those registers take their reset only at
the first rise of ``blk_clk`` in the release (edge 5), and the receiver takes their power-up values at
that rise: with ``blk_valid`` = ``blk_start`` = 1 from power-up, a block start with the power-up
contents of ``blk_data``. The tops of both grades with eco2 and the derivative RF128 have this
sequencer, as release 1.0 had.

A state in which the sequencer holds the dividers forced and the framer's output registers hold 1 is
kept by a held reset, so a power-up in it gives the half-rate domain no edge before the release,
whatever the history does. eco3 therefore holds the two outputs at 0 instead: a new ``clk_sample``
register, ``block_output_enable``, takes ``!divider_force`` at every edge, and the top drives
``blk_valid`` and ``blk_start`` as the framer's registers ANDed with it (*Opaleye-SVR specification*,
Block output enable).

Tests
-----

- The four-state reset simulation checks both outputs from the first sample cycle in which
  ``blk_clk`` is known, its stop, to the first block. On eco2's RTL with eco3's benches it fails at
  edges 2, 3 and 4 of the release with both unknown; on eco3's RTL of all three copies it passes.
- The testbench judges the rises of ``blk_clk`` from a+9 of the power-up reset. On eco2's RTL the
  random run started from all ones (``+verilator+rand+reset+1``) fails at edge 30, the first rise after
  its release, with ``blk_valid`` = ``blk_start`` = 1; the twelve locked runs pass on eco3's RTL, and
  sign-off's gate-level runs start every run from all ones on the netlists with eco3.
- ``make eco3-on-base`` runs both on eco2's RTL and requires that each fails on its own check alone:
  "four-state reset on the rtl without eco3: FAIL, as expected: 3 error lines" and "the all-ones start
  on the rtl without eco3: FAIL, as expected: 1 error lines".

Layout
------

The stage ``eco/eco3/route.tcl`` on each routed start takes the spare flop nearest the sequencer's
``phase_align`` registers, gives it the existing net that carries ``!(align_stage2 & align_previous)``
(found by simulating the cone of their QN nets) or a spare NOR2 and inverter where synthesis left
none, the nearest ``clk_sample`` leaf and a link of a ``clk_sample`` chain, and splices a spare NOR2
and inverter in front of each port driver. It simulates the rewired gates from their sources and
stops unless they give the intended functions. ``finish.tcl`` extracts the layout and times the new
paths with eco3's constraints.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 16 38

   * - Start
     - Spares
     - Nets routed again
     - Their wire
     - New paths, worst slack (func)
   * - 1.0 GHz top with eco2
     - 5
     - 14
     - 345.7 um
     - setup +718.9 ps, hold +27.9 ps (FF, into the flop's SI)
   * - 1.2 GHz top with eco2
     - 7
     - 16
     - 378.8 um
     - setup +392.0 ps (to ``blk_valid``), hold +39.6 ps (FF, SI)
   * - RF128 top
     - 5
     - 13
     - 271.1 um
     - setup +471.7 ps, hold +30.9 ps (FF, SI)

Runs
----

The three starts were built on commit cfea162 in a build folder that held only the lanes of the
previous sign-off (``make eco2-final``, ``make 1g2-eco2-final`` and ``make svr_top_rf128-final``, side
by side, 8 minutes); the 1.0 GHz top's and the derivative's final DEFs have the sha256 prefixes that
release 1.5 recorded (7f8d2d7b5fa10b05 for the 1.0 GHz top before eco1, 3c7a6dfdec767433 for RF128).

- The first sign-off runs (eco3-1g0-1, eco3-1g2-1, eco3-rf128-1) crashed the timer in every timing
  session (signal 11 matching the multicycle's ``-through`` net). The multicycle now starts from the
  register (commit 1433543).
- In the second runs the timing passed. The proof of the layout against the resynthesized top
  passed at 1.2 GHz; at 1.0 GHz and in RF128 it left 1942 and 2460 registers undecided at its time-out
  (the same proof of eco2 at 1.0 GHz passes in 74 s). The resynthesized top differs in structure
  throughout from the start's synthesis, as any synthesis of a changed RTL does here, and the proof of
  the tracker's datapath between two such syntheses does not end. At 1.0 GHz and in RF128 the
  reference is therefore the revised netlist: the start's own synthesized top (eco2's at 1.0 GHz, the
  derivative's) with eco3's logic added by ``scripts/eco3_revised_netlist.py``.
- The Liberty check of the 1.2 GHz top's views differed by up to 833 ps at the block outputs while
  the views timed the enable's path with its multicycle; the views now cut it
  (``constraints/svr_top_eco3.views.sdc``).
- The record runs, with ``--record`` (eco3-1g2-record on the files of commit 1433543, eco3-1g0-record
  and eco3-rf128-record on those of commit 1b393ec), gave SIGNOFF PASS at all three and wrote their
  rows of ``runs/signoff.csv``. A first pass of the 1.2 GHz top before it (eco3-1g2-2) had passed every
  check but the record, for which no row existed yet.

Sign-off
--------

All three: 30 checks passed, antenna, rebuilt and faults not applicable; 0 cells added, removed,
moved or resized against the start, with its base layers, ports, pins, pin order and outline.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure
     - ``svr_top_eco3``
     - ``svr_top_1g2_eco3``
     - ``svr_top_rf128_eco3``
   * - setup / hold (worst)
     - +74.0 / +9.1 ps
     - +35.4 / +11.1 ps
     - +74.4 / +7.2 ps
   * - the start's, release 1.5
     - +74.5 / +9.1 ps
     - +43.0 / +11.1 ps
     - +76.2 / +7.2 ps
   * - power at the workload, TT
     - 88.14 mW
     - 100.52 mW
     - 71.41 mW
   * - static IR drop
     - 1.49%
     - 1.63%
     - 1.90%
   * - nets rerouted (sign-off's count)
     - 14
     - 17
     - 13
   * - coverage, lines / branches
     - 98.8% / 97.6%
     - 99.2% / 98.2%
     - 98.8% / 97.7%
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20

At 1.2 GHz the worst setup path now starts at ``u_clocks.align_stage2``, whose QN also drives eco3's
NOR2 there (to ``u_regbank.track_enable``, +35.4 ps). The mutant draw of ``svr_top_eco3`` includes
``block_output_enable`` stuck at 0 in the gate of ``blk_start``, caught by the ``ahb`` run; the two
survivors are those of the design review's table (a lost reset of a lane's product register,
``request_cleared`` set inverted).

Equivalence
-----------

The project's checks (``tools/equiv.mk``), each from the RTL of eco3's copy or between two netlists:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Proof
     - Verdict
   * - ``equiv-eco3-1g0``, ``-1g2``, ``-rf128``: each synthesized top against its patched RTL, guided
       by its synthesis stages
     - equivalent, all three
   * - ``equiv-eco3-1g0-reference``, ``-1g2-reference``, ``-rf128-reference``: each sign-off reference
       against the netlist it renames
     - equivalent, all three
   * - ``equiv-eco3-1g0-revised``, ``-rf128-revised``: each revised netlist against its patched RTL,
       guided by the start's synthesis stages with eco3's logic added to each
       (``tools/eco3_hint_stages.py``), budget 600 s
     - equivalent, both, in 35 s and 31 s (run eco3-equiv-hints)

The first runs of the two revised proofs took the start's synthesis stages unchanged as hints. Each
rung of that ladder differs from its ends in eco3's logic, the checker reported that the ladder did not
serve, and the search without it left 164 compare points of the tracker's datapath undecided at 600 s,
at both, and at 3,000 s at 1.0 GHz (run by hand). A first writing of the stages added eco3's cells to
the lane's box module, the last module of each stage; the checker could not read the stages (it said
so when asked what stays open), and the proof ran 10 minutes without a verdict before it was stopped.
With the cells written into the top module the ladder served and both proofs passed. A copy of the 1.0 GHz
revised netlist whose ``blk_valid`` gate reads the enable's D in place of its output is not equivalent
(run eco3-equiv-mutant, 69 s). Each layout is thus linked to eco3's RTL: the sign-off's ``equiv`` proves it
equal to the revised netlist, and the project's proof proves that equal to the RTL.

The sign-off's proof against the resynthesized tops, run alone with patience 10 at 1.0 GHz and in
RF128 after the record runs, had no verdict after 50 minutes and was stopped; the reference stays the
revised netlist.

Own checks
----------

``make eco3-VARIANT-own-checks`` at all three: flat timing, clock targets, floorplan and scan targets,
scan shift, the Liberty of the hand-off views against flat timing and the dividers on the RTL and the
netlists pass.

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - Check
     - 1.0 GHz
     - 1.2 GHz
     - RF128
   * - flat timing, worst setup / hold
     - +9 / +3 ps
     - +24 / +11 ps
     - +24 / +6 ps
   * - scan chains of the top
     - 239 to 254 flops
     - 243 to 244 flops
     - 307 to 309 flops
   * - spare inputs tied, used spares left out
     - 1,167 of 1,167, 16 left out
     - 1,164 of 1,164, 18 left out
     - 890 of 890, 5 left out

Flat timing at 1.2 GHz was +32 ps of setup at the start; the hold figures are the starts'.

The check lines of the record runs, the own checks, the runs on the base and the proofs are in
``runs/excerpts/eco3.txt`` (scripts/signoff_excerpt.py).
