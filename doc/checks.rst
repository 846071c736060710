==================
Opaleye-SVR checks
==================

Sign-off judges each level on its own: the lane with its own constraints and the top with the lanes'
timing views. The paths that cross the hierarchy, the clock trees seen from the top's pin, several
floorplan targets and the scan chains are checked by four scripts of the project. ``make
own-checks`` runs all four, and ``make signoff`` runs it after the sign-off command. Each check is
also a make goal of its own. Every check prints a table and ends with a line ``NAME PASS`` or ``NAME
FAIL``, and its goal fails with it. A check that cannot read an input, whose tool fails or times out
(30 minutes), or that finds a line it cannot parse, fails.

The checks read the routed layout of each level (``build/LEVEL/final/LEVEL.def``). The routed netlist
and parasitics written by the sign-off command (``build/signoff/LEVEL/layout/final.v`` and
``parasitics/SS.spef`` and ``FF.spef``) are used only if that run read exactly this layout. The
run's export script names the DEF it read, and its ``report.json`` records the SHA-256 of that file
among its inputs. The hash must equal the hash of the layout under check. Where the run records no
hash, the DEF that the run wrote must be identical to the layout. A sign-off export that cannot be
shown to belong to the layout, or that lacks one of its three files, fails the check. File dates are
never compared.

Without a sign-off export the flow's routed netlist (``build/LEVEL/final``) is used with an
extraction of the check's own, and before routing the placed netlist with parasitics estimated from
the placement. An extraction is reused only while the hashes of its inputs (the layout, the
extraction script, the settings and, for the top, the lane's abstract) are the ones stored beside
it. The flat sessions run again when the hash of any netlist, layout, export, script or constraint
they read changes. Each table names the source of each level and why it was chosen. Figures from a
placed level are estimates, and clocks are ideal until both levels are routed.

The checks read ``build`` unless ``CHECKS_BUILD`` names another folder of the same layout, and write
their results to ``CHECKS`` (``CHECKS_BUILD/checks`` by default).

The limits below are the specification's, from "Statement of work: Opaleye-SVR" (section 4,
Targets) and from *Opaleye-SVR specification* (Boundary budgets, Clock structure, Scan and test).


Flat timing
===========

``make flat-timing`` links the top's netlist with the lane's netlist in each of ``u_lane0`` to
``u_lane3``, reads the top's parasitics and the lane's parasitics once per instance, and times the
whole design with ``constraints/svr_top.flat.sdc`` (mode ``func``) and
``constraints/svr_top.shift.sdc`` (mode ``shift``) at the SS and FF corners. The constraints set the
5% on-chip variation. The flat constraints add a generated clock for each lane's divider
(``clk_quarter_lane0`` to ``clk_quarter_lane3``). Clocks are propagated once both levels are routed.
A metal change with constraints of its own names them in ``FLAT_EXTRA_SDC``, and the ``func``
sessions read them after the mode's: eco3's own checks (``make eco3-VARIANT-own-checks``) read
``constraints/svr_top_eco3.func.sdc``, the multicycle of its block output enable.

The check reports the worst setup and hold slack through each lane's pins, by crossing, and the
worst setup and hold slack of the whole design.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Crossing
     - Lane pins
     - Launch and capture
   * - stokes
     - ``stokes_data``, ``stokes_valid``
     - die inputs on ``clk_sample`` to lane ``clk_sample``
   * - coefficients
     - ``coef_data``
     - top ``clk_quarter`` to lane ``clk_sample``
   * - fields
     - ``field_data``, ``field_valid``, ``quarter_phase``
     - lane ``clk_sample`` to top ``clk_sample``
   * - reset_phase
     - ``rst_n``, ``phase_align``
     - top ``clk_sample`` to lane ``clk_sample``
   * - sums
     - ``sum_s0`` to ``sum_s3``, ``sum_full``
     - lane ``clk_quarter`` to top ``clk_quarter``
   * - scan
     - ``scan_in``, ``scan_out``
     - ``clk_scan`` in shift

Every slack must be at least 0 in both modes and at both corners. A budgeted crossing without a
timed path in ``func`` fails.

For each lane the check also gives the delay from the Stokes port to the first pin inside the lane
(the top's port buffer and its wires) at the worst bit, at SS and FF. It must not exceed the lane's
maximum Stokes input delay less the die's, both read from the functional constraints (70 ps).

Each session lists the drivers (cell output pins and input ports) whose net has no parasitics once
both levels' parasitics are read, as ``report_parasitic_annotation -report_unannotated`` gives them.
The loads of each net are found across the hierarchy with ``sta::net_load_pins``. A load is timed
when the session gives it a finite arrival or required time (the pin properties ``arrival_max_rise``
to ``required_min_fall``), so endpoints, pins on a timed path and the clock pins of registers are
timed, and pins held by a constant are not. The check fails on every driver without parasitics whose
net has a timed load. Drivers whose parasitics reach only part of their net are judged by the same
rule.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Class
     - Net of the driver
     - Result
   * - unused input port
     - an input port without loads
     - listed
   * - cell output without load
     - a cell output without loads
     - listed
   * - constant net
     - loads, none of them timed, held at a logic constant (tie cell or case analysis)
     - listed
   * - loads without timing
     - loads, none of them timed, and no constant
     - listed
   * - clock net
     - a timed clock pin among the loads
     - fails
   * - net with timed loads
     - a timed load and no clock pin
     - fails

The table gives the count of each class in each session and up to eight drivers of each.
``build/checks/flat/unannotated.txt`` lists all of them, with the net, its number of loads and of
timed loads, and the first timed load. With the sign-off extraction of both levels, 50 drivers have
no parasitics in every session: the 23 unused AHB-Lite inputs of the top (``ahb_haddr[1:0]``,
``ahb_hsize``, ``ahb_htrans[0]`` and ``ahb_hwdata[31:15]``) and the unused carry outputs (``CON``)
of 27 full adders, 19 in the top and two in each lane. The check's own extraction also covers the
unused inputs, which leaves the 27 carry outputs.


Clock targets
=============

``make clock-targets`` reads the ``func`` sessions of the flat timing. For every rising-edge register
it takes the clock arrival at its clock pin, midway between the early and the late arrival, less
the arrival at the ``clk_sample`` pin of the top. Divided clocks are counted from the same pin,
through the divider, and lane registers through the top's tree and the lane's own. SRAM macros, clock
gates, latches and the divider registers behind a generated clock are no sinks of a tree and are left
out.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Figure, at SS and FF
     - Limit
     - Sinks
   * - insertion delay of ``clk_sample``
     - 600 ps
     - latest register
   * - insertion delay of ``clk_half``, ``clk_quarter`` and the lanes' quarter-rate clocks
     - 700 ps
     - latest register
   * - skew within each clock
     - 100 ps
     - capture less launch register, on every path of the clock
   * - skew across the five quarter-rate trees (top and four lanes)
     - 100 ps
     - all their registers
   * - sample-to-divided skew of each path between clocks of different period
     - 100 ps
     - capture less launch register
   * - distance of a port register from its level's mean arrival
     - 5% of the period
     - registers on paths through the level's ports

The spread of each clock (latest less earliest register) is printed beside its skew. The paths are
the timer's worst five to each endpoint within a clock and the worst 20 between two clocks. The
sample-to-divided skew is printed as one table for each lane and corner, with the paths that start
or end in that lane, and one for the top's own paths. Paths into scan inputs and paths from
latches or dividers are counted but not judged. The port registers of a lane are those behind its
budgeted pins, and those of the top are behind the top's ports and the lane pins. Until both levels
are routed the trees cannot be measured and the check fails.


Targets
=======

``make targets`` reads the placed and routed DEF of each level (``build/LEVEL/place`` and
``build/LEVEL/final``), the lane's LEF and the bench log of the rotation loop.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Target
     - Measured as
     - Limit
   * - lane utilization
     - cells, taps and macros over the core, placed and routed
     - 58% within 2 points
   * - top utilization
     - top cells, taps and SRAMs over the core less the lane outlines, placed and routed
     - 52% within 2 points
   * - lane channels
     - gap between neighbouring lane outlines in the top
     - 12 um
   * - SLVT share
     - SLVT cells over all cells of the level, without taps, fillers and decaps
     - 25%
   * - scan chain length
     - flops from each ``scan_in`` to its ``scan_out`` of the level's own chains
     - 400 flops
   * - M7 reservation
     - signal wires and vias on the reserved M7 tracks of the routed top
     - none
   * - kept M7 tracks
     - supply and signal metal on or within spacing of a kept track
     - none
   * - open M7 tracks
     - kept tracks without metal over the full height of the die, as a share of the reserved tracks
     - at least 85.6% (release 1.1's 1,027 of 1,200)
   * - rotation loop
     - ``FIGURE loop_cycles`` in the log of the bench's ``loop`` run
     - 28 sample cycles
   * - spare clusters
     - the level's spare inventory (``floorplan/spares.csv``): clusters of the 13 cells of the mix
     - every cluster complete
   * - spare reach
     - every register's centre to the nearest cluster's outline, placed and routed
     - 15 um (lane), 20 um (top)
   * - spares in place
     - each spare of the inventory in the layout with its cell and origin, placed and routed
     - none moved, resized or removed
   * - spare inputs tied
     - every input of an unused spare on a tie cell of its own cluster
     - every input
   * - setup uncertainty
     - least setup uncertainty that the timer applies to paths of each class, with the level's
       constraints of each mode loaded: within each clock, and across the sample family's ratios
     - 3% of the capture period, 3% of the sample period across ratios

Fillers and decaps are left out of the utilization. The chain lengths are traced with the floorplan
check's own code. The loop log is ``build/signoff/svr_top/bench/run.test=loop.log`` of the build
under check unless ``LOOP_LOG`` names another one. A target that has no input yet (a level not
routed, or no loop log) fails.

A metal change takes spares into use. ``USED_SPARES`` names the lists of spares that the changes on
the layout used, one for each (eco2's and eco3's stages write ``route/spares_used.csv``; a top with
eco3 at either grade names both), and those spares are left out of the tie rule. The setup
uncertainty check times up to ten paths of every pair of clocks of the loaded constraints
(``CHECK_TIMER``) and reads the uncertainty from each path's report. A class without a path, or a line
of the report that it cannot read, fails. Pairs that the constraints bound by ``set_max_delay`` (the
fabric crossings) carry no uncertainty and are listed in a note.

The reserved tracks are every third M7 track from the first, as ``reserved_layer`` and
``reserved_track_period`` in the top's settings give them (1,200 of 3,598 in release 1.1). A
reserved track is kept where the floorplan's M7 obstructions cover its wire from die edge to die
edge. Beside a supply strap the obstruction stops short, so such a track is not kept. The check
takes every M7 shape of the special nets (straps, and the vias from M6 and to M8) and of the signal
nets, with the width of its wire or via. A shape lies on a track where it overlaps the track's
wire, and beside it where it comes closer than the M7 spacing for its width (32 nm, and 72 nm above
32 nm).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Row
     - Measured
   * - ``M7 tracks free``
     - M7 tracks of the die without signal metal on their centre line, and reserved tracks with
       signal metal (M7 reservation)
   * - ``M7 supply metal``
     - reserved tracks under supply metal and beside it, counted and not judged
   * - ``M7 kept tracks clear``
     - kept tracks with supply or signal metal on or beside them (kept M7 tracks)
   * - ``M7 tracks open``
     - kept tracks without metal on or beside them over the full height (open M7 tracks)

The hand-off abstract opens the open tracks to the chip. The limit is the count that release 1.1
left open, and no later layout may leave fewer (*Opaleye-SVR integration notes*, Routing over the
block).


Scan shift
==========

``make scan-shift`` traces every chain through the top's netlist and, for chains 0 to 31, into the
lane netlist of the instance that holds them. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``, and chains ``8k`` to ``8k+7`` belong to lane ``k``. The trace follows buffers,
inverters and lockup latches, and it fails if a net has more or fewer than one successor, if a flop
is on two chains, or if a scan flop is on none. ``SDFHx1`` has only ``QN``, so every flop inverts.
The polarity of a chain is the parity of its flops and inverters.

The simulator then runs ``tests/scan/svr_scan_tb.sv`` on the top's netlist with the lane netlists
inside, in four states, with every register unknown at the start. Cell models are written from the
kit's Liberty functions (registers with non-blocking assignments, so that a zero-delay clock tree
cannot race), and the clock gate's model by hand. The bench holds ``test_mode`` and ``scan_en`` at
1, keeps ``clk_sample`` and ``clk_fabric`` low, and clocks ``clk_scan``. Each chain gets its own
pseudo-random pattern. After ``n`` shifts, ``scan_out[k]`` must show the bit that entered ``L``
shifts earlier (``L`` the chain's length), inverted for an inverting chain. The bench compares 64
bits of every chain, so a chain one flop longer or shorter than traced fails. The table lists each
chain with its length, polarity and mismatches.


Liberty comparison
==================

``make liberty-check`` times the top's hand-off Liberty at SS and FF as the chip will, in a wrapper
netlist with the 5% derates, and compares every port arc (Stokes inputs, block outputs and
``blk_clk``, AHB-Lite inputs and outputs) with flat timing of the hand-off netlists and parasitics,
with the same data slew, clock edge and load on both sides. It fails where an arc differs by more
than the tolerance that *Opaleye-SVR integration notes* derives (5 ps), and where a session or a
report line cannot be read. A metal change's own constraints for the views (``HANDOFF_EXTRA_SDC``)
are read by the flat side too (``LIBERTY_EXTRA_SDC``): for the tops with eco3 that is
``constraints/svr_top_eco3.views.sdc``, which cuts the block output enable's path in both.


Speed grades
============

``make 1g2-own-checks`` runs every own check on the 1.2 GHz grade, and fails if one of them does.
``make 1g2-view`` first makes ``build/1g2/view``, a folder of relative links in which the grade's
levels (``build/1g2/svr_lane`` and ``build/1g2/svr_top``) and sign-off runs
(``build/signoff/svr_lane_1g2`` and ``build/signoff/svr_top_1g2``) stand in place of the 1.0 GHz
ones. The checks read that folder, with ``GRADE=1g2`` in the environment, and write their results
to ``build/1g2/view/checks``. Every figure that depends on the grade is read from the grade's own
files.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Source for the grade ``1g2``
   * - flat constraints, func mode
     - ``constraints/svr_top_1g2.flat.sdc``
   * - flat constraints, shift mode
     - ``constraints/svr_top.shift.sdc``, the same in every grade
   * - clock periods and the 5% of the period for port registers
     - the clocks of the flat func sessions
   * - Stokes allowance
     - ``constraints/svr_lane_1g2.func.sdc`` and ``constraints/svr_top_1g2.func.sdc``
   * - own extraction
     - the settings with ``flow/LEVEL/grade_1g2.tcl``
   * - reserved M7 tracks
     - the top's settings and ``flow/svr_top/grade_1g2.tcl``
   * - loop log
     - ``build/signoff/svr_top_1g2/bench/run.test=loop.log``
   * - scan shift
     - the SRAM model of ``build/1g2/src/tb``, and ``tests/scan/svr_scan_tb.sv``
   * - Liberty comparison
     - the views in ``build/handoff/1.2/1g2``, with ``constraints/svr_top_1g2.func.sdc`` and its
       clock periods
   * - dividers in phase
     - the rtl and benches of ``build/1g2/src``, and the netlists of ``build/1g2/svr_lane/final``
       and ``build/1g2/svr_top/final``

The Liberty comparison reads the hand-off views and does not write them. Its results go to
``build/1g2/view/checks/liberty``, and the dividers' logs to ``build/1g2/view/checks/dividers``.


Planted faults
==============

Each own check is seen to fail once on a bad input. The faults are listed in the top's sign-off
configuration, and the sign-off command plants each one in a copy of the project and its build, runs the
check there and on a clean copy, and expects the clean copy to pass and the planted one to fail with the
line given below. A script in ``tests/faults`` edits a built file of the copy, and the four-state fault
is a patch of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Check
     - Bad input
     - Line printed
   * - ``make flat-timing``
     - eight ``HB4xp67`` cells in series between the lane's ``coef_data[0]`` pin and its capture
       register, in the lane netlist that the flat sessions read
     - ``u_lane0 coefficients setup func SS: ...``
   * - ``make flat-timing``
     - the lane's net ``_09927_``, which feeds the ``coef[0]`` register, removed from the parasitics
       that the flat sessions read
     - ``u_lane0/_18222_/Y has no parasitics on timed net u_lane0/_09927_ ...``
   * - ``make clock-targets``
     - sixteen ``BUFx4`` cells between the lane's ``clk_sample`` pin and its clock tree
     - ``clk_sample insertion delay ... ps at SS, over 600``
   * - ``make targets``
     - a signal wire on M7 across the whole width of the routed top
     - ``M7 tracks free ... 0 of 3619 free``
   * - ``make targets``
     - cluster 5 of the routed lane removed, with its tie net
     - ``spares in place ... 13 removed``
   * - ``make targets``
     - the top's constraints with the cross-ratio figure, 30 ps, as setup uncertainty within
       ``clk_quarter``
     - ``setup uncertainty ... within clk_quarter 30.00 ps``
   * - ``make scan-shift``
     - the clock pin of the top's spare flop ``spare_20_flop`` joined to a clock net, without a chain
     - ``1 scan flops on no chain, such as spare_20_flop``
   * - ``make scan-shift``
     - the clock pin of one lane scan flop (``coef[0]``) tied low, so that its chain carries only
       unknowns
     - the chain's row, with all 64 compared bits wrong
   * - ``scripts/check_floorplan.py svr_lane``
     - the lane's ``clk_sample`` pin moved to 10 um along the north edge of the placed lane
     - ``FAIL ... clk_sample at 10.00 um along the north edge``
   * - ``make fourstate``
     - the tracker's rotation state without its reset
     - ``u_tracker rotation unknown``
   * - ``make liberty-check``
     - the hand-off views read the lane's slow Liberty at both corners
     - ``FF stokes inputs setup: ...``
   * - ``make dividers``
     - the lane's divider ignores its divider reset, so its count stays unknown
     - ``dividers rtl FAIL``

The copies hold no layout databases. The flat sessions hash the levels' layouts rather than depend
on them, so they start no rebuild in a copy. The two flat faults run as ``make -B flat-timing
FLAT_INPUTS=`` and ``make -B clock-targets FLAT_INPUTS=``, which rerun the sessions, and
``FLAT_INPUTS=`` leaves the layouts out of the hash. A copy has the check's own extraction of the
lane only after a run, so the parasitics fault runs the check once before it removes the net. The
extraction is then reused, because its inputs are unchanged. The floorplan check is run as a script,
because ``make check`` and ``make ci-floorplan`` depend on the placement goals, which would rebuild
the levels in a copy. A copy holds the routed layout and netlist of each level but not the sign-off
exports, so the flat sessions in a copy take the routed levels with their own extraction.

The targets check reads the log of the bench's loop run, which a copy does not hold, so the targets
fault reads the committed excerpt of that log from run svr_top-signoff-8 instead. The line of the targets fault holds the count of M7
tracks across the top's die, and it has to follow a change of the die's width.

The share of open reserved tracks was seen to fail on a layout rather than on a planted fault: on
release 1.3's routed 1.0 GHz top, which left 1,031 of 1,207 open, the check prints ``M7 tracks open
... (85.42%) >= 85.6% FAIL`` (*Tops of release 1.4*, run record).
