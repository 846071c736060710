=============
Release notes
=============

Each release of Opaleye-SVR is a tagged commit (v1.0 to v1.5) whose configurations were signed off
in a clean run, recorded under ``runs/``. A release is built from its own tag.


eco3, after release 1.5
=======================

eco3, the block output enable, is made in spare cells and metal on the routed tops of both grades with
eco2 and on the derivative's top (*Opaleye-SVR specification*, Block output enable). At the first
reset after power-up the sequencer's history could stop the dividers before the half-rate registers
had an edge in reset, and the receiver then took the framer's power-up ``blk_valid`` and ``blk_start``
at the first rise of ``blk_clk`` after the release. With eco3 the receiver takes 0 on both at every
rise from a+9 of the first reset to the first block, and the ports are otherwise unchanged cycle for
cycle. The configurations of release 1.5 are unchanged; the new ones are ``svr_top_eco3``,
``svr_top_1g2_eco3`` and ``svr_top_rf128_eco3``, each with no cell added, removed, moved or resized.
The clean ``make signoff`` run of commit e85ada7 gave SIGNOFF PASS at all eleven configurations with
the release bars, and every own check and proof passed. eco3 is in no tagged release, and
``make handoff`` still writes release 1.5's views (``make eco3-handoff`` writes eco3's).

- Change, runs and sign-off: `runs/eco3.rst <../runs/eco3.rst>`__; the clean run:
  `runs/eco3-clean.rst <../runs/eco3-clean.rst>`__.

Listed weaknesses of eco3:

- The sequencer itself is unchanged: in the first reset after power-up the divided domains can still
  take their reset only in the release, as the specification states (Short pulses). eco3 covers what
  the receiver takes: ``blk_data`` has no meaning outside beats, and no other output of the block is on
  a divided clock.
- Before a+9 of the first reset after power-up, rises of ``blk_clk`` can still carry power-up values
  on ``blk_valid`` and ``blk_start`` (the dividers run from their power-up state until the datapath
  reset reaches the framer); the specification gives 0 there only from a+9.
- The multicycle of the enable's path holds after the first reset, where every divider force lasts at
  least three edges. A force of one or two edges from power-up state could change the enable one
  sample cycle before a rise of ``blk_clk`` in the first cycles of the first reset, before a+9.
- The RTL runs of the testbench start from zeros or from one random state, from which the sequencer
  never stops the dividers before the framer's reset, so a mutant that holds the enable at 1 shows only
  in sign-off's gate-level runs from all ones and in the four-state run; the RTL mutant check would
  not catch it if it drew it.
- At 1.0 GHz and in RF128 sign-off compares the layout with the revised netlist, the start's own
  synthesized top with eco3's logic added, because its proof against a resynthesized top was still
  undecided at the time-out. The link from the revised netlist to eco3's RTL is the project's proof
  (``equiv-eco3-1g0-revised``, ``equiv-eco3-rf128-revised``), not a check of the sign-off command.
- ``ID`` does not change with eco3, so software cannot tell a top with eco3 from one without; nothing
  that software reads differs after the first reset.
- The timing model cuts the enable's path, which after the first reset carries no transition; a chip
  that times the block flat applies eco3's multicycle (``constraints/svr_top_eco3.func.sdc``).


Release 1.5
===========

Release 1.5 adds the derivative RF128, the 1.0 GHz top on eight ``fakeregfile_128x64`` macros in
place of sixteen ``fakeregfile_64x64``, with release 1.4's function at the ports, eco1 and eco2, four
of release 1.4's 1.0 GHz lanes unchanged, a die 9.9% smaller and less power (*Opaleye-SVR
specification*, Derivative RF128). The framer's memory organization is an RTL parameter whose default
gives release 1.4, and the synthesized netlists of all seven levels of both grades are byte-identical
to release 1.4's. Both grades of release 1.4 are otherwise unchanged.

- Floorplan: `runs/rf128-floorplan.rst <../runs/rf128-floorplan.rst>`__.
- Closure and sign-off: `runs/rf128-closure.rst <../runs/rf128-closure.rst>`__.
- Clean run: `runs/release-1.5.rst <../runs/release-1.5.rst>`__.

The clean run of commit bf1ff33 (``make signoff``, 141 minutes) gave SIGNOFF PASS at all eight
configurations, and every own check passed. ``svr_top_rf128``: 71.40 mW against its goal of 75.0 mW,
setup +76.2 ps, hold +7.2 ps, static drop 1.90%, die 24,175.4 um2, flat timing worst setup +24 ps and
hold +6 ps. Release 1.4's seven configurations were rebuilt from byte-identical netlists into
byte-identical layouts and hand-off views, and repeat release 1.4's figures; their tops' mutant sample
changed with the framer's source files (29 of 30 caught against 28 of 30). ``make handoff`` writes
``build/handoff/1.5/{1g0,1g2,rf128}``. CI passed 22 steps in 19 minutes beside the run.

Listed weaknesses of the derivative, on top of those of release 1.4 below:

- In test mode the derivative reads one row a beat and both halves of ``blk_data`` carry it, where
  release 1.4 carries sixteen distinct words; the locked testbench checks only that each word is a
  lane's field, so the difference is not checked against release 1.4.
- The macro model's 218 ps delay decides the race at the output register in RTL runs only: with the
  delay removed, the netlist runs still pass, because the simulator's order of events takes the old
  data. Hold at the output register is checked by sign-off's timing and flat timing.
- Four of the 28 read-path mutants (a lost reset of ``copy_active`` or of the write groups, write
  groups without ``write_active``, the staging enable without ``copy_active``) show at no port; only
  the RTL activity check of the directed cases catches them, so netlist runs and sign-off would not.
  Two further mutants, loading the copy at every edge, are equivalent and left out of the list.
- The locked ``realign`` run does not catch a read in a held cycle; the directed ``readrealign``
  case does.
- The 128x64 macro's supply rails start 0.024 um from its pin ends, and the router's own check
  passed a via that sign-off's rules did not; the derivative keeps vias off the macros' pin edges by
  an M5 obstruction, which sign-off's routing check confirms for this layout only.
- The derivative's own M7 and M9 strap offsets (1.68 and 10.1 um) differ from the 1.0 GHz top's, so
  the chip meets its M9 straps at other positions.
- No own check measures the revision cells of the derivative apart from the equivalence and the
  bench's ID reads, as for the released tops.
- The top's own timing and sign-off's time each lane by its timing view in shift too, and the view
  gives the lanes' sums the function's clock-to-output, through the lane's quarter-rate divider, which
  the lane's quarter clock bypasses in shift: 23 ps later than flat timing reads at FF. The closing stage
  keeps 20 ps of extra hold margin at the tracker's input registers in shift, so flat timing's hold
  there stands at +6 ps, and only the own flat check sees that figure.


Release 1.4
===========

Release 1.4 lowers the power at the workload of both grades with the function, ports, targets and
ECOs of release 1.3 (*Opaleye-SVR specification*, Power at the workload). The lanes carry the cut:
their clock trees are built for power, placement and repairs are priced by the workload, a recovery
stage after routing downsizes cells and swaps LVT and SLVT cells to RVT where slack allows, and the
four coefficient copies of each lane take their clock through gates of their own. The 1.0 GHz top's
M7 straps stand on the reserved tracks' pitch, so that 87.6% of the reserved tracks stay open, and
the targets check holds that share. eco1 and eco2 are made again on the new tops, eco2 in metal alone.

- Breakdown of release 1.3's power: `runs/release-1.3-power.rst <../runs/release-1.3-power.rst>`__.
- Each change measured after routing: `runs/release-1.4-lane.rst <../runs/release-1.4-lane.rst>`__ and
  `runs/release-1.4-top.rst <../runs/release-1.4-top.rst>`__.
- The clean run: `runs/release-1.4.rst <../runs/release-1.4.rst>`__.

Sign-off run
------------

The figures are the state at commit 2c75d6d, from one run of
``make signoff SIGNOFF_OPTIONS="--release -j 5"`` in a clean checkout beside the folder of locked
limits, with an empty build folder, an empty home and an otherwise empty environment. The run took
127 minutes, with CI beside it, and exited 0 (`runs/release-1.4.rst <../runs/release-1.4.rst>`__, check
lines in `runs/excerpts/release-1.4.txt <../runs/excerpts/release-1.4.txt>`__).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Result
   * - signed off
     - ``svr_lane``, ``svr_top``, ``svr_top_eco1``, ``svr_top_eco2``, ``svr_lane_1g2``,
       ``svr_top_1g2`` and ``svr_top_1g2_eco2`` gave SIGNOFF PASS with the release bars, the lock
       check and the power goals. Both eco2 tops passed their frozen table with no cell added,
       removed, moved or resized. ``signoff/pending`` is empty.
   * - power at the workload, TT
     - 1.0 GHz: lane 5.753 mW (goal 5.77, release 1.3 6.271), top with eco2 88.14 mW (goal 88.3,
       release 1.3 90.28). 1.2 GHz: lane 7.024 mW (goal 7.40, release 1.3 7.786), top with eco2
       100.52 mW (goal 101.9, release 1.3 103.43).
   * - own checks
     - flat timing, clock targets, targets, scan shift and the Liberty comparison pass on the released
       top of each grade before and after eco2; eco1's and eco2's new tests fail on the bases they fix;
       the revision's and eco2's equivalence proofs pass.
   * - CI
     - 14 steps passed on the same commit in a clean clone with an empty home.

Listed weaknesses of release 1.4, on top of those of release 1.3 below:

- The gates on the framer's output registers were tried and taken out (they cost 0.28 mW more than
  they saved), so the top has no register clock gate, and the tree script's handling of register
  gates was exercised only in that trial.
- The lane's tree is smaller in power but not in buffer count at 1.0 GHz (57 against 54), and at
  1.2 GHz hold repair adds more buffers than the tree saves, by count, though not by power.
- The 1.2 GHz lane's timing view gives a minimum period that follows the gated branches' arrival and
  not a data path; the grade's recovery stage keeps 45 ps of setup to hold it under the period.
- The recovery stage's downsizing pass changes no cell, and the recovery runs in the lanes only.
- The change of the flow's shift scenes (``scan_en`` free) is not measured apart from the lane's tree.
- The 1.0 GHz lane routes at 59.71% of its core, 0.29 points inside its band.
- With eco1's flops, flat timing at 1.0 GHz keeps +9 ps of setup on its worst path and +3 ps of hold
  in shift at FF (release 1.3: +35 and +9 ps), and the top's worst setup at sign-off is +74.5 ps
  (+88.5 ps).
- ``make signoff`` draws the 1.2 GHz top's picture but not the 1.0 GHz top's nor eco2's spares; those
  were drawn from the clean run's routed databases after it, with the flow's picture steps.


Release 1.3
===========

Release 1.3 (tag v1.3) makes the block ready for fixes in metal alone and carries the first such fix.
Every level of both grades holds clusters of spare cells in its base layers, fixed at the floorplan
before placement, and ``ID[7:0]`` is a metal revision made of one tie cell a bit (*Opaleye-SVR
specification*, Metal-fix readiness). The functional change ``eco2`` adds ``STATUS.RESET_SEEN``, a
sticky record of the datapath resets that the fabric side sees, and sets the revision to 0x02. It is
an RTL and bench patch in ``eco/eco2/`` and a scripted stage on the routed top of each grade that
only rewires spare cells and routes the touched nets again. No cell is added, moved, removed or
resized.

- The 1.0 GHz grade has new outlines, because its lane routed at the edge of its band and the spares
  add a point. ``svr_top_eco1`` is eco1 on the new routed top, and ``svr_top_eco2`` is eco2 on that.
- The 1.2 GHz grade keeps release 1.2's outlines, and ``svr_top_1g2_eco2`` is eco2 on its routed top.
- The runs that decided the base layers are recorded in `runs/release-1.3-base.rst
  <../runs/release-1.3-base.rst>`__.

The RTL changed after release 1.2 only by the revision wrapper, which is proved equal to release
1.2's RTL. eco1 and eco2 change it through their patches.

Sign-off run
------------

The figures are the state at commit 974735a, from one run of
``make signoff SIGNOFF_OPTIONS="--release -j 5"`` in a clean checkout with an empty build folder, an
empty home and an otherwise empty environment. The run took 67 minutes and exited 0
(`runs/release-1.3.rst <../runs/release-1.3.rst>`__, check lines in
`runs/excerpts/release-1.3.txt <../runs/excerpts/release-1.3.txt>`__).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Result
   * - signed off
     - ``svr_lane``, ``svr_top``, ``svr_top_eco1``, ``svr_top_eco2``, ``svr_lane_1g2``,
       ``svr_top_1g2`` and ``svr_top_1g2_eco2`` gave SIGNOFF PASS with the release bars. Both eco2
       tops passed their frozen table (base layers, ports, pins, pin order, outline) with no cell
       added, removed, moved or resized. ``signoff/pending`` is empty.
   * - own checks
     - Flat timing, clock targets, targets (with the spare cells and the setup uncertainty by path
       class), scan shift, Liberty comparison and dividers in phase pass on the released top of
       each grade before eco2 (``svr_top_eco1``, ``svr_top_1g2``) and after it, and on the 1.0 GHz
       base top.
   * - expected failures
     - eco1's tests fail on release 1.0, and eco2's run ``resetseen`` fails on the base of release
       1.3 in both grades, each by the bench's own verdict.
   * - proofs
     - The revision's RTL equals release 1.2's with eco1's patch and without, and eco2's reference
       netlists equal their synthesis and the patched RTL in both grades (equivalence checker).
   * - CI
     - ``.ci/run`` passed the same commit in a clean clone with an empty home, 13 steps in 862 s,
       run beside the sign-off run.

The commits of release 1.3 after 974735a change documents, pictures and the excerpt generator only.

With this run, release 1.3 closed its function (model, twelve top bench runs with eco2's
``resetseen``, five lane bench runs, coverage, mutants, gate-level simulation), the equivalence of
every final netlist with its reference, of eco2's reference and synthesized netlists with the patched
RTL, and of the metal revision's RTL with release 1.2's, the four-state simulations, the layout of
every level of both grades with spares and of both ECOs, every sign-off check of the seven
configurations with the release bars, and the own checks on the released top of each grade before
and after eco2. Each own check was seen to fail on a planted fault or a bad input, the spare and
uncertainty targets included.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 22 24 27 27

   * - Target
     - Specification
     - 1.0 GHz grade
     - 1.2 GHz grade
   * - sample clock
     - 1.000 GHz / 1.200 GHz
     - 1.000 GHz
     - 1.200 GHz
   * - setup at SS, lane / top with eco2
     - uncertainty by the rule
     - +28.6 ps / +88.5 ps
     - +11.7 ps / +25.9 ps
   * - hold at SS and FF, lane / top with eco2
     - 8 ps uncertainty
     - +12.0 ps / +8.8 ps
     - +10.4 ps / +10.9 ps
   * - setup uncertainty by path class
     - 3% of the capture period, 3% of the sample period across ratios
     - pass (targets check)
     - pass (targets check)
   * - flat timing, every path and crossing
     - no negative slack
     - worst setup +35 ps, hold +9 ps
     - worst setup +20 ps, hold +7 ps
   * - Stokes port to lane pin
     - 70 ps at SS
     - at most 66.8 ps
     - at most 66.0 ps
   * - block rate
     - one block every 12 cycles
     - 12.0
     - 12.0
   * - rotation loop
     - at most 28 cycles
     - 25
     - 25
   * - insertion delay, clk_sample at SS
     - 600 ps (700 divided)
     - 364 to 372 ps
     - 362 to 373 ps
   * - skew within a clock
     - 100 ps
     - at most 9.5 ps
     - at most 14.3 ps
   * - skew across the five quarter-rate trees
     - 100 ps
     - 20.7 ps
     - 32.3 ps
   * - sample-to-divided skew per lane
     - 100 ps
     - at most 36.6 ps
     - at most 46.1 ps
   * - outline, top
     - 2:1, lanes in a row on the south edge
     - 231.606 x 115.830 um (26,827 um2), new
     - 235.278 x 117.720 um (27,697 um2), release 1.2's
   * - outline, lane
     - 58% routed (within 2 points)
     - 49.788 x 56.970 um, 56.41% placed, 58.69% routed
     - 50.706 x 58.050 um, 56.61% placed, 58.40% routed
   * - top utilization
     - 52% of the free area (within 2 points)
     - 50.31% placed, 52.20% routed
     - 51.96% placed, 53.82% routed
   * - channels
     - at most 12 um
     - 6.80 to 7.24 um
     - 6.75 to 7.18 um
   * - layers and kept M7 tracks
     - lanes to M6, top to M7, one M7 track in three kept
     - 1,031 of 1,207 kept tracks open, none with metal
     - 1,054 of 1,226 kept tracks open, none with metal
   * - SLVT share, top
     - at most 25% at each stage
     - 15.2% placed, 13.5% routed
     - 19.7% placed, 17.6% routed
   * - static IR drop, lane / top
     - 0.5% / 2.0%
     - 0.33% / 1.68%
     - 0.32% / 1.65%
   * - scan chains
     - at most 400 flops
     - 177 to 180 (lane), 238 to 254 (top)
     - 177 to 180 (lane), 243 to 244 (top)
   * - spare cells
     - a cluster about every 15 um (lane) and 20 um (top)
     - 12 and 48 clusters, every register within 10.1 and 18.5 um
     - 12 and 48 clusters, within 10.3 and 18.8 um
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
   * - dividers in phase
     - after reset, realignment and short pulses
     - pass, RTL and netlists
     - pass, RTL and netlists
   * - top Liberty against flat timing
     - within 5 ps
     - pass
     - pass
   * - eco2 in metal
     - no cell added, removed, moved or resized
     - 0 / 0 / 0 / 0, 11 spares, 24 nets, 186 um of wire
     - 0 / 0 / 0 / 0, 11 spares, 24 nets, 427 um of wire

The 1.0 GHz top is eco1 on the rebuilt top, and eco2 on that. eco1 alone and the base top gave the
same setup and hold in their own sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Power at the workload, TT
     - 1.0 GHz grade
     - 1.2 GHz grade
   * - lane, its own workload run
     - 6.27 mW
     - 7.79 mW
   * - top with eco2, the four lanes and 2 mW added to each SRAM
     - 90.28 mW
     - 103.43 mW

The SRAM has a typical-only view, read at every corner with a 10% derate, so the figures that
involve the SRAMs (framer paths, IR drop, power) are estimates.

Listed weaknesses
-----------------

These are weaknesses of release 1.3 rather than unmet targets.

- The 1.2 GHz top routes at 53.82% of its free area, 0.18 points inside its band, and its eco2 added
  no cell, so the figure stands for release 1.3.
- A spare TIEHI has no net in the base, and sign-off counts a cell with no connected pin as absent.
  A revision bit that goes to 1 therefore takes a spare inverter on its tie-low net instead.
- The equivalence checker could not prove the routed eco2 netlists against the patched RTL directly
  (inconclusive, with and without hints). The proof goes through the sign-off's comparison of the
  layout with the reference netlist, and the checker's proofs of the reference against the synthesis
  and of the synthesis against the RTL.
- The sign-off equivalence check failed the 1.0 GHz eco2 layout with its default draw while the
  start carried release 1.0's register names, and passed with another draw. The reference netlist
  now takes the start's names.
- STATUS.PHASE_MISMATCH cannot be provoked from the top's ports, so no test sets it.
- Mutants of the top that no port-level stimulus can tell apart survive. They are the SRAM mask tie
  (already 1), a lost reset of one lane product register (the lane's own bench catches it), and the
  reset value of the request guard ``request_cleared``.
- A test-mode select of the top's quarter-rate mux stuck at 0 on both pins is not caught.
- The first datapath reset after power-up must still be 12 cycles long, because the extension
  registers start unknown.
- The timing and power of the SRAMs rest on a typical-only view.
- The sign-off comparison of the final netlists with the RTL rests about 432 of the lane's 4,426
  points (multiplier products) and 164 of the top's on random cycles rather than a proof. The
  comparison with the reference netlists is a full proof.
- The lanes' views are written in func mode only, and flat timing read the lanes' sums into the
  tracker 17 ps worse in shift than the top alone at 1.2 GHz. The grade's closing stage keeps extra
  hold there.
- The delay cells behind the divider flops are used in the 1.2 GHz grade only.


Release 1.2
===========

Release 1.2 (tag v1.2) carries the two speed grades without spares, from the clean run of commit
3ac08df (`runs/release-1.2.rst <../runs/release-1.2.rst>`__).


Release 1.1
===========

Release 1.1 (tag v1.1) is release 1.0 with the functional ECO ``eco1``. Every assertion of
``rst_sample_n`` that the synchronizer samples low is a complete datapath reset, whatever its length.
Only the first reset after power-up must still be 12 sample cycles long (*Opaleye-SVR
specification*, Resets, Short pulses). The change is a patch of the reset sequencer in
``eco/eco1/``, applied by make to a copy of the sources, and a scripted stage on the routed top that
adds 33 cells, moves and removes none (`runs/svr_top_eco1-1.rst <../runs/svr_top_eco1-1.rst>`__). It
was signed off from a clean checkout with the release bars (`runs/release-1.1.rst
<../runs/release-1.1.rst>`__).


Release 1.0
===========

Release 1.0 (tag v1.0) is the first signed-off release, with svr_lane-signoff-5 and
svr_top-signoff-9 and the figures of `runs/release-1.0.rst <../runs/release-1.0.rst>`__. In release
1.0 ``rst_sample_n`` must be low for at least 12 sample cycles.
