=============================
Opaleye-SVR integration notes
=============================

Opaleye-SVR is hardened as one macro, ``svr_top``, for one wavelength, and the DSP places eight of
them. An instance divides its own half-rate and quarter-rate clocks from ``clk_sample``, has its own
register bank, and shares no signal with the other instances. The four lanes and the 16 SRAMs are
inside the macro. Ports, registers and their behaviour are specified in *Opaleye-SVR interface*, and
the design in *Opaleye-SVR specification*.

Release 1.1 is release 1.0 with ``eco1``, which changes only the datapath reset's sequencer (see
Resets below). Its top is the routed top of release 1.0 with 33 cells added and none moved, so its
outline, pins and LEF are those of release 1.0, and its clock tree has 12 more sinks. Unless a figure is marked as release
1.1's, it comes from the signed-off layouts of release 1.0, the lane of run svr_lane-signoff-4 and
the top of run svr_top-signoff-8 (signed off at release in run svr_top-signoff-9, on the same
layout), or from the hand-off views written from them. The ECO layout (run svr_top_eco1-signoff-1)
gives setup +57.4 ps, hold +9.4 ps and 89.86 mW, and its Liberty agrees with flat timing within
0.9 ps, as that of release 1.0 does.
The run or view is named beside each figure. The LEF of the hand-off views is the reference for
size and pin positions.

Release 1.2 carries two speed grades. Its 1.0 GHz grade is release 1.1 rebuilt under the setup
uncertainty rule of the specification (3% of the capture period within a clock, 3% of the sample
period across ratios) in release 1.1's outlines, with ``eco1`` applied to the rebuilt top, so its
outline, pins and pin order are those of release 1.1 and its figures differ from release 1.1's by a
few ps. Its 1.2 GHz grade is described in `Speed grade 1G2`_ below.

Release 1.3 carries both grades on new base layers with spare cells and the metal revision
(`Spare cells and metal changes`_), and ``eco2`` applied to the routed top of each. The 1.0 GHz grade has
new outlines (lane 49.788 x 56.970 um, die 231.606 x 115.830 um), so its pin positions differ from
release 1.2's: take them from its LEF. ``make handoff`` writes the views of both grades with eco2 into
``build/handoff/1.3/1g0`` and ``build/handoff/1.3/1g2``, with the same file names.

Release 1.4 lowers the power at the workload of both grades (`Power of release 1.4`_) with the
function, ports, pins, outlines and ECOs of release 1.3, so its LEF gives release 1.3's size and pin
positions. Its lanes hold four register clock gates each, and the top's M7 straps stand at a new
pitch (`Routing over the block`_). ``make handoff`` writes its views of both grades with eco2 into
``build/handoff/1.4/1g0`` and ``build/handoff/1.4/1g2``. The figures of release 1.4 come from its clean
run (commit 2c75d6d, run record *Release 1.4*). Figures below that are marked as another release's
come from that release.


Hand-off views
==============

``make handoff`` finishes both levels and the ECO and writes the views of release 1.1 below into
``build/handoff/1.1``, and ``make handoff-1.0`` writes those of release 1.0 into
``build/handoff/1.0``. Each view
is written from the routed database of its level, and each stage runs again only when the content
of its inputs changes. The Liberty files are written in one session per corner, with only that
corner's libraries loaded, because with both corners loaded the fast view took the slow corner's
minimum periods.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - View
     - Files
     - Content
   * - GDS
     - ``svr_top.gds``
     - full layout of ``svr_top`` with the four lanes merged. The SRAMs are empty cells, as their
       abstract gives them.
   * - LEF
     - ``svr_top.lef``, ``svr_lane.lef``
     - abstract of the top and of the lane. The top's supply pins are its M8 and M9 straps. Every
       layer in use is obstructed over the die, except the reserved M7 tracks.
   * - Liberty
     - ``svr_top_ss.lib``, ``svr_top_ff.lib``
     - timing model of the top at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), func mode
   * - netlist
     - ``svr_top.v``, ``svr_lane.v``
     - routed netlists, scan chains stitched. The lane's netlist is read after the top's.
   * - SPEF
     - ``svr_top_ss.spef``, ``svr_top_ff.spef``, ``svr_lane_ss.spef``, ``svr_lane_ff.spef``
     - parasitics of the routed top and lane. ASAP7 has one set of extraction rules, so the two
       corners' files of a level hold the same extraction.
   * - SDC
     - ``svr_top_func_ss.sdc``, ``svr_top_func_ff.sdc``, ``svr_top_shift_ss.sdc``,
       ``svr_top_shift_ff.sdc``
     - the sign-off constraints of each mode as resolved at each corner, with the reference
       registers of the port budgets written out and no driving cell on the clock ports. The files
       read without the project's scripts.

The SRAM macro has a typical timing view only, read at every corner with a 10% derate. The port arcs
of the Liberty do not pass through an SRAM, because ``blk_data`` leaves from registers. The
following rest on the typical view and are estimates: the minimum periods in the Liberty, the
sign-off slack of the paths into and out of the SRAMs, the power figure, which counts each SRAM at
its view's power plus 2 mW, and the static drop computed at that power. The GDS has no SRAM layout,
so the SRAMs are not covered by the block's DRC and LVS.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 10 8 32 50

   * - Edge
     - Layer
     - Ports
     - Placement
   * - south
     - M5
     - ``stokes_data[511:0]``, ``stokes_valid[3:0]``
     - lane k's ``stokes_data[128k+127:128k]`` and ``stokes_valid[k]`` directly under lane k,
       counted from the west, in the order of the lane's own input pins
   * - south
     - M5
     - ``clk_sample``, ``rst_sample_n``
     - ``clk_sample`` at the centre, ``rst_sample_n`` within 5 um of it
   * - north
     - M5
     - ``blk_data[1023:0]``
     - 16 groups of 64 bits, the group of SRAM i (``blk_data[64i+63:64i]``) above that SRAM. From
       west to east the groups are those of SRAMs 0, 4, 8, 12, 1, 5, 9, 13, 2, 6, 10, 14, 3, 7, 11
       and 15, and inside a group the bits follow the macro's read-data pins.
   * - north
     - M5
     - ``blk_clk``, ``blk_valid``, ``blk_start``
     - within 10 um of the centre, between the two halves of ``blk_data``
   * - west
     - M4
     - ``ahb_*``, ``clk_fabric``, ``clk_scan``, ``test_mode``, ``scan_en``
     -
   * - west
     - M4
     - ``scan_in`` and ``scan_out`` bits [15:0] and [35:32]
     - the chains of lanes 0 and 1, and four of the top's own
   * - east
     - M4
     - ``scan_in`` and ``scan_out`` bits [31:16] and [39:36]
     - the chains of lanes 2 and 3, and the other four of the top's own

The pins are placed by the floorplan step of the layout flow. The macro is 230.256 x 115.020 um,
26,484 um2 (hand-off views of svr_top-signoff-8).


Clocks
======

``clk_sample`` enters at the south centre and rises through the middle channel to the centre of the
strip above the lanes, where the half-rate and quarter-rate dividers stand. A balanced trunk feeds
the four lane clock pins. Each lane divides its own quarter-rate clock beside its clock pin.

.. list-table:: Clock arrival at the registers from the pin, flat, run svr_top-signoff-8
   :header-rows: 1
   :widths: 26 20 20 34

   * - Clock
     - SS (ps)
     - FF (ps)
     - Limit (ps)
   * - ``clk_sample``
     - 330 to 360
     - 183 to 202
     - 600
   * - ``clk_half``
     - 350 to 355
     - 191 to 198
     - 700
   * - ``clk_quarter``, top
     - 361 to 369
     - 185 to 191
     - 700
   * - ``clk_quarter``, lanes
     - 348 to 352
     - 193 to 198
     - 700
   * - ``clk_fabric``
     - 92 to 93
     - 50 to 52
     -

``blk_clk`` is the half-rate root after its mux, driven out through BUFx4_ASAP7_75t_R. It rises on
every second rising edge of ``clk_sample`` and falls on the others. ``blk_data``, ``blk_valid`` and
``blk_start`` change after its rising edge and are captured by the receiver at the next one. In the
Liberty, ``blk_clk`` has a ``rising_edge`` arc from ``clk_sample``, 398 to 467 ps at SS and 221 to
258 ps at FF into 4 fF, with the 5% derates (hand-off views of svr_top-signoff-8). The chip creates
the forwarded clock on the instance's pin, for example::

   create_generated_clock -name blk_clk_0 -source [get_pins u_svr0/clk_sample] -divide_by 2 \
     [get_pins u_svr0/blk_clk]

The clock paths of ``blk_data`` and ``blk_clk`` share the tree from ``clk_sample`` to the half-rate
root inside the block. Sign-off removes the early-late spread of that shared path, and the Liberty
cannot. Timed through the Liberty, the earliest change of ``blk_data`` comes 32 ps before the latest
``blk_clk`` edge at SS (hand-off views of svr_top-signoff-8), inside the 0.05 ns that the output
budget allows but with less margin than sign-off finds. The interface is guaranteed at the block's
pins, and the chip matches the routes from the pins to the receiver.


Port budgets
============

Every input is driven by BUFx4_ASAP7_75t_R and every output loaded with 4 fF. Input and output
delays count from the mean clock arrival at the block's registers of the named clock, except the
block output, which counts from the ``blk_clk`` pin.

.. list-table::
   :header-rows: 1
   :widths: 30 18 22 30

   * - Ports
     - Clock
     - Delay (ns)
     - Counted from
   * - ``stokes_data``, ``stokes_valid``
     - ``clk_sample``
     - input 0.05 to 0.40
     - mean register arrival
   * - ``blk_data``, ``blk_valid``, ``blk_start``
     - ``clk_half_out``
     - output 0.05 to 0.90
     - ``blk_clk`` pin
   * - AHB-Lite inputs, ``ahb_hresetn``
     - ``clk_fabric``
     - input 0.0 to 1.2
     - mean register arrival
   * - AHB-Lite outputs
     - ``clk_fabric``
     - output 0.0 to 1.2
     - mean register arrival
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk_sample`` (func), ``clk_scan`` (shift)
     - 0% to 40% of the period in func, 0.0 to 4.0 in shift
     - mean register arrival

In the SDC views the mean arrival is written out as a reference register (``-reference_pin``), the
register whose clock arrives nearest the mean at that corner.


Timing model
============

The Liberty describes ``svr_top`` as one cell. Its delay arcs (clock to output and ``blk_clk``)
carry no derate, and the chip applies its own on-chip variation to them as to any cell, at least the
5% of the block's constraints. Its setup and hold arcs already hold the block's 5%. An output's
delay table counts the load from the pin's own capacitance (the pin's ``capacitance`` attribute, 2.7
fF at ``blk_valid`` and up to 6.1 fF at ``scan_out``), as a timer does that adds the driving pin to
its net. A timer that leaves it out reads ``blk_valid`` 19 ps early at SS (hand-off views of
svr_top-signoff-8). The 34 AHB-Lite pins that the design leaves unread or constant have no arc.

``make liberty-check`` times the Liberty as the chip will, inside a wrapper with the 5% derates, and
compares every arc of the Stokes inputs, the block outputs against ``blk_clk``, and the AHB-Lite
pins with flat timing of the hand-off netlists and parasitics, at SS and FF. Both see a 15 ps ramp
at the data inputs, a step at the clock pins and 4 fF at the outputs. The block outputs are
compared as the receiver uses them, the latest data against the earliest ``blk_clk`` and the reverse.

An arc may differ from flat timing by at most 5 ps. The model's tables are linear between their
points, and the output tables of the compared pins have four to seven loads from the pin's own
capacitance up to 23, 46 or 92 fF. From the tables' own second differences, interpolation at 4 fF
can be off by up to 3.6 ps. The model also lumps the net behind each pin into one capacitance, and
for the Stokes inputs the lane's own model stands behind the top's. These two came to at most 0.9 ps
together (hand-off views of svr_top-signoff-8). The tolerance is their sum, rounded up. It is below
the 8 ps hold uncertainty of every functional clock, so an arc within it cannot by itself use up the
hold margin at these ports. The faults that the check is to find are far larger. With the lane's
slow view read at FF, the Stokes setup arcs moved by more than 60 ps.

.. list-table:: Largest difference of any arc, Liberty less flat, hand-off views of svr_top-signoff-8
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Setup or late, SS (ps)
     - Hold or early, SS (ps)
     - Setup or late, FF (ps)
     - Hold or early, FF (ps)
   * - Stokes inputs (1,032 arcs)
     - -0.7
     - +0.9
     - -0.5
     - +0.7
   * - ``blk_clk``
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - block outputs against ``blk_clk`` (2,052 arcs)
     - +0.5
     - -0.3
     - +0.5
     - -0.3
   * - AHB-Lite inputs (60 arcs)
     - +0.2
     - 0.0
     - -0.1
     - 0.0
   * - AHB-Lite outputs (46 arcs)
     - +0.6
     - -0.2
     - +0.2
     - -0.1


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Reset
     - Minimum low
     - Requirement
   * - ``rst_sample_n``
     - none from release 1.1 on, except 12 cycles of ``clk_sample`` for the first reset after
       power-up (release 1.0: 12 cycles for every reset)
     - asynchronous, asserted at any time, with ``clk_sample`` running during and after it. The
       path from the pin to the synchronizer is bounded to one sample period in the constraints.
   * - ``ahb_hresetn``
     - 4 cycles of ``clk_fabric`` (10 ns)
     - deasserted synchronously to ``clk_fabric``, as AHB-Lite requires, and timed like the other
       AHB-Lite inputs, with ``clk_fabric`` running during it

From release 1.1 on, every ``rst_sample_n`` pulse that the synchronizer samples low, glitches
included, gives a complete datapath reset of at least 12 sample cycles, and a pulse that it never
samples low has no effect. The first reset after power-up must still be 12 cycles low, because the
extension that holds a short pulse starts unknown. In release 1.0 a pulse shorter than 12 cycles is
outside the specification. Pulses of 1 to 3 cycles were seen in simulation to leave the framer, the
configuration handshake or the dividers in a wrong state, so with release 1.0 the chip must never
produce one.

The two resets can be asserted and released in any order. After ``rst_sample_n`` rises, ``blk_clk``
runs from the fifth sample edge, and the first samples are accepted twelve sample cycles after the
synchronizer sees the reset released. After a pulse shorter than 12 cycles, these counts start 12
cycles after the pulse's first low sample. At reset entry the receiver takes at least three beats with
``blk_valid`` = 0 before ``blk_clk`` stops low, and a block in progress may end after fewer than four
beats. Such a block must be discarded.

A datapath reset restarts the datapath and the dividers in phase and stops the block output until
the framer has a new block. The registers keep their values, and the block resends the
configuration to the datapath by itself. A realignment requested just before or during the reset is
refused and shown in ``STATUS.REFUSED``.

A fabric reset returns the registers to their reset values and leaves the datapath and the block
output running with the configuration they had. To make the datapath match the registers again,
software writes ``CONTROL``, ``GAIN`` and ``FLOOR``. Any one of these writes sends all of them,
including those still at their reset values.


Realignment
===========

A realignment brings the six dividers of an instance back to one phase without a reset. It is
needed when ``STATUS.PHASE_MISMATCH`` is 1. Software uses word transfers.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Step
     - Transfer
     - Action
   * - 1
     - write 0x0000_0001 to 0x010
     - ``COMMAND.REALIGN`` requests a realignment
   * - 2
     - read 0x014
     - repeat until ``STATUS.BUSY`` (bit 0) is 0
   * - 3
     - check bit 1 of the last read
     - if ``REFUSED`` is 1, a datapath reset intervened. Write 0x0000_0002 to 0x014 to clear it, wait
       for ``DP_RESET`` (bit 3) to read 0, and start again at step 1.
   * - 4
     - read 0x014
     - ``PHASE_MISMATCH`` (bit 2) is 0

Each divider holds its count for 0 to 3 sample cycles, so a divided cycle can lengthen by up to
three sample cycles and is never shortened. The tracker skips the windows that the hold lengthened.
One ``blk_clk`` cycle can lengthen by one sample cycle, and the next two blocks may then be separated
by a single idle cycle, once. The receiver must accept both. No block is lost or repeated, and the
block lag, counted in ``blk_clk`` edges, is unchanged.


Supply
======

The supply pins are the VDD and VSS straps of the top on M8 and M9, 1.6 um wide (2.0 um in the
1.2 GHz grade) at a pitch of 21.6 um on each layer, which the chip's grid meets. The M9 straps run vertically and the M8 straps
horizontally. Static drop is limited to 2.5% of the supply per rail with 2 mW in each SRAM. The
drops of the two levels add, and the limit is shared as below. The chip's own drop to the straps
comes on top of it.

.. list-table:: Static drop at the workload, TT
   :header-rows: 1
   :widths: 30 16 16 38

   * - Part
     - Share
     - Reached
     - Run
   * - lane, from its M6 straps
     - 0.5%
     - 0.24%
     - svr_lane-signoff-4
   * - top, from the M8 and M9 straps to the lane straps and its own cells
     - 2.0%
     - 1.76%
     - svr_top-signoff-8
   * - block
     - 2.5%
     - 2.00%
     -

The block draws 89.8 mW on the workload test at TT (run svr_top-signoff-8). The four lanes count
at the 6.196 mW of their own run (svr_lane-signoff-4), 24.8 mW together, the 16 SRAMs at 58.9 mW,
and the top's own cells draw the remaining 6.2 mW. The static drop of 1.76% was computed at this
measured power, each instance drawing its share of it.

.. list-table:: SRAM power on the workload test, TT, run svr_top-signoff-8
   :header-rows: 1
   :widths: 52 24 24

   * - Part
     - Each SRAM (mW)
     - 16 SRAMs (mW)
   * - internal power of the typical view at the workload's activity
     - 1.547 to 1.548
     - 24.77
   * - leakage
     - 0.129
     - 2.06
   * - switching of the output nets
     - 0.003 to 0.004
     - 0.05
   * - own power, per instance
     - 1.679 to 1.681
     - 26.88
   * - allowance of the top's sign-off limits
     - 2.0
     - 32.0
   * - counted in the total and the static drop
     - 3.679 to 3.681
     - 58.88

By its own view an SRAM draws 1.68 mW on the workload, below the 2 mW on which the drop limit
rests. Sign-off adds the 2 mW allowance of the limits to that, so the drop was computed with 3.68 mW
in each SRAM, 1.68 mW more than the limit assumes. Both SRAM figures rest on the macro's typical
view and are estimates.

Power of release 1.4
--------------------

Release 1.4 lowers the power at the workload with the function, ports and targets of release 1.3.
Sign-off counts each lane at its own run's power, each SRAM at its view's power plus 2 mW, and the
top's own cells, at TT on the workload test (*Opaleye-SVR specification*, Power at the workload).

.. list-table:: Power at the workload, TT, mW (release 1.4 from the clean run of release 1.4, release 1.3 beside)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Term
     - 1.0 GHz, 1.4
     - 1.0 GHz, 1.3
     - 1.2 GHz, 1.4
     - 1.2 GHz, 1.3
   * - one lane
     - 5.753
     - 6.271
     - 7.024
     - 7.786
   * - four lanes
     - 23.01
     - 25.09
     - 28.09
     - 31.15
   * - 16 SRAMs, view and allowance
     - 58.88
     - 58.88
     - 63.89
     - 63.89
   * - own cells of the top
     - 6.23
     - 6.29
     - 8.54
     - 8.39
   * - top with eco2
     - 88.14
     - 90.28
     - 100.52
     - 103.43

Each lane holds four clock gates, ``u_rotate.g_sample[0..3].u_coef_gate.u_cell`` (ICG cells, sized
by the tree step), one for each coefficient copy of 84 flops. Their test enable is ``scan_en``, so the
copies shift with every other flop, and their enable is set when the lane's coefficient register
changed at the last edge or by the datapath reset. The chip sees no difference at the ports. The top
has no register clock gates; its SRAM clock gates are those of release 1.3.


Routing over the block
======================

The block routes signals on M1 to M7, and M8 and M9 carry only the supply straps. One M7 track in
three is kept free of the block's metal over the whole die, and the chip may use these tracks for
its routes between wavelengths. Where such a track passes beside an M7 supply strap, the strap and
its spacing block it. The LEF opens every reserved track that runs the full height of the die, by
the track's width and M7 spacing on either side, and obstructs the rest of M7.

.. list-table:: Kept M7 tracks, release 1.4 (clean run of commit 2c75d6d, tops with eco2)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.0 GHz grade
     - 1.2 GHz grade
   * - M7 tracks over the die
     - 3,619
     - 3,676
   * - reserved tracks, one in three
     - 1,207
     - 1,226
   * - reserved tracks with signal wires or vias
     - 0 (of 1,042 M7 wires)
     - 0 (of 1,205 M7 wires)
   * - reserved tracks open over the full height
     - 1,057 (87.57%)
     - 1,054 (85.97%)
   * - M7 supply straps, pitch and first offset
     - 10.56 um, 3.984 um
     - 10.8 um, 2.0 um

The specification holds at least 85.6% of the reserved tracks open over the die, release 1.1's 1,027
of 1,200 (*Opaleye-SVR specification*, Outlines of release 1.4). At 1.0 GHz the M7 straps stand at 55
reserved pitches, so that every VDD and VSS pair closes six reserved tracks with the same phase; the
1.2 GHz grade keeps release 1.3's straps. Release 1.1's figures were 1,027 of 1,200 open (run
svr_top-signoff-8), and release 1.3's 1,031 of 1,207 and 1,054 of 1,226.


Speed grade 1G2
===============

The 1.2 GHz grade is the same block at a 0.8333 ns sample clock (clocks and budgets in the
specification, Speed grade 1G2). Its ports, pin edges and pin orders are those of release 1.1, and
its die is larger, so pin positions differ: take them from the grade's LEF. The figures below are
release 1.4's, with eco2 applied to both tops, from the clean run of commit 2c75d6d.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - 1.0 GHz grade
     - 1.2 GHz grade
   * - sample clock, period
     - 1.000 ns
     - 0.8333 ns
   * - setup slack at SS, top (sign-off)
     - +74.5 ps
     - +43.0 ps
   * - hold slack at SS and FF, top (sign-off)
     - +9.1 ps
     - +11.1 ps
   * - flat timing, worst setup and hold
     - +9 ps, +3 ps
     - +32 ps, +11 ps
   * - clock arrival at SS, ``clk_sample``
     - 354.6 to 383.6 ps
     - 374.0 to 396.8 ps
   * - sample-to-divided skew per lane, worst
     - 43.8 ps
     - 32.9 ps
   * - power at the workload, TT (release 1.3)
     - 88.14 mW (90.28 mW)
     - 100.52 mW (103.43 mW)
   * - one lane at the workload, TT (release 1.3)
     - 5.753 mW (6.271 mW)
     - 7.024 mW (7.786 mW)
   * - each SRAM by its view, at the workload
     - 1.68 mW
     - 1.99 mW
   * - static drop, top
     - 1.49%
     - 1.63%
   * - die
     - 231.606 x 115.830 um
     - 235.278 x 117.720 um
   * - lane outline
     - 49.788 x 56.970 um
     - 50.706 x 58.050 um
   * - kept M7 tracks open over the die
     - 1,057 of 1,207
     - 1,054 of 1,226
   * - Stokes port to lane pin, worst at SS
     - 68.3 ps
     - 67.7 ps

The chip's interface delays are unchanged in the grade: Stokes inputs 0.05 to 0.40 ns, block outputs
0.05 to 0.90 ns from the ``blk_clk`` pin, AHB-Lite 1.2 ns. Test ports in ``func`` take 40% of the
sample period, 0.333 ns. The supply straps stand on M8 and M9 at the pitch of the 1.0 GHz grade, from
the grade's own die edge, but 2.0 um wide, and the grade's first M8 strap lies 2.06 um above the die's
south edge, so that its core holds six M8 straps of each supply: with the 1.0 GHz grade's straps the
grade's top dropped 2.05% at its workload (*Closure of the 1.2 GHz grade*, After the first clean
run). In release 1.3 the 1.0 GHz grade's first M8 strap lies 10 um above its core's south edge (4 um
before), for its new die (*Base layers of release 1.3*).


Derivative RF128
================

The derivative RF128 is the 1.0 GHz top on eight ``fakeregfile_128x64`` macros in place of sixteen
``fakeregfile_64x64``, with release 1.4's function, ports, port budgets, eco1 and eco2, cycle for
cycle (*Opaleye-SVR specification*, Derivative RF128). It places four of the 1.0 GHz grade's lanes of
release 1.4 unchanged, and ``make handoff`` writes its views with the same file names into
``build/handoff/1.5/rf128``. The figures below come from the clean sign-off run of release 1.5 on
commit bf1ff33 (run record *Release 1.5*).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - RF128
     - Release 1.4, 1.0 GHz with eco2
   * - die
     - 219.996 x 109.890 um
     - 231.606 x 115.830 um
   * - power at the workload, TT
     - 71.40 mW
     - 88.14 mW
   * - four lanes
     - 23.01 mW
     - 23.01 mW
   * - SRAMs, view and allowance
     - 41.94 mW (eight, 3.24 mW each by view)
     - 58.88 mW (16, 1.68 mW each)
   * - own cells of the top
     - 6.46 mW
     - 6.23 mW
   * - setup / hold at sign-off
     - +76.2 / +7.2 ps
     - +74.5 / +9.1 ps
   * - static drop, top
     - 1.90%
     - 1.49%
   * - kept M7 tracks open
     - 1,007 of 1,146 (87.87%)
     - 1,057 of 1,207 (87.57%)
   * - M7 / M9 strap offsets into the core
     - 1.68 / 10.1 um
     - 3.984 / 4.0 um

For the chip the derivative differs from release 1.4's 1.0 GHz top in these points:

- The macro is smaller, 219.996 x 109.890 um against 231.606 x 115.830 um, with the same pin edges
  and layers. Take the pin positions from its LEF.
- ``ID`` reads 0x5356_3801: design identifier 0x38 in ``ID[15:8]`` and metal revision 0x01 in its
  own base layers.
- The north edge carries ``blk_data`` in two spans of 55 um at the ends of the edge, 2.16 to
  57.16 um and 162.836 to 217.836 um from the west die edge. Within a span the 64-bit words follow
  their SRAMs from west to east, words 0, 8, 4, 12, 1, 9, 5 and 13 in the west span and 2, 10, 6,
  14, 3, 11, 7 and 15 in the east one, and each word's bits ascend from west to east. ``blk_clk``,
  ``blk_valid`` and ``blk_start`` stay within 10 um of the centre.
- The M9 supply straps start 10.1 um into the core (4.0 um in release 1.4) at the same pitch and
  width, so the chip's grid meets them at other x positions. The M8 straps are release 1.4's. The
  M7 straps start 1.68 um into the core, so that a pair crosses the north-east SRAM.
- In test mode the block's SRAMs read one row a beat, and both halves of ``blk_data`` carry it.
  Functional mode and scan shift are release 1.4's.
- The SRAM macro has a typical view only, as in release 1.4, so the figures that involve it are
  estimates.


Spare cells and metal changes
=============================

From release 1.3 the base layers of both grades hold spare cells and a metal revision, so that a fix in
metal and vias alone can follow a tape-out. Each level's floorplan writes its inventory of spares
(cluster, instance, cell, origin and orientation) as ``floorplan/spares.csv`` in the level's build
folder, and the targets check holds the routed level to it.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Level
     - Clusters
     - Spare cells
     - Grid
   * - ``svr_lane``, both grades
     - 12
     - 156
     - 15 um, every register within 10.1 um of a cluster
   * - ``svr_top``, 1.0 GHz
     - 48
     - 624
     - 20 um over the strip, band and channels, every register within 18.5 um
   * - ``svr_top``, 1.2 GHz
     - 48
     - 624
     - as at 1.0 GHz

A cluster is one SDFHx1, two NAND2xp5, two NOR2xp33, two INVx1, an AOI22xp5, an OAI22xp33, an XOR2xp5,
a BUFx2, a TIEHIx1 and a TIELOx1, named ``spare_<cluster>_<role>``. Every input of a cluster is on the
net ``spare_<cluster>_low`` of its TIELO. The spares inside a lane are the lane's own and can only be
reached by a change to the lane's layout.

``ID[7:0]`` is the metal revision. Each bit is the output of one tie cell of ``svr_revision`` beside the
register bank. Release 1.3 reads 0x02 with eco2 applied, and its base layers read 0x01.

A metal-only change follows eco2's stage (``eco/eco2/route.tcl``), which is the procedure:

#. Write the change as an RTL patch on the released sources and synthesize the patched copy, so that
   its equivalence with the RTL can be proved.
#. On the routed top, find the nets that the change needs by their function, not by name, and take the
   nearest unused spares from the inventory.
#. Cut the spares' inputs from their tie net and connect them. A new flop takes a nearby leaf net of
   its clock's tree and the scan enable of a neighbouring flop, and is stitched into the nearest chain
   between two flops of its clock.
#. Move each changed revision bit to a spare of the other value. Sign-off counts a cell with no
   connected pin as absent, so a bit that goes to 1 takes a spare inverter whose input stays on its
   tie-low net, rather than the open TIEHI, which would read as an added cell.
#. Route the touched nets again, add no cell and move none, and sign off against the start with a
   ``[frozen]`` table that keeps the base layers, ports, pins, pin order and outline.

eco2 used one cluster and two more spare cells at each grade; the spares, nets and wire lengths are
listed in *Base layers of release 1.3* and written by the stage as ``route/spares_used.csv`` and
``route/nets.csv``. eco3 (`Block output enable`_) follows the same procedure on the tops with eco2
and on the derivative's top, and changes no revision bit.


Block output enable
===================

With eco3, ``blk_valid`` and ``blk_start`` leave the block through an AND of the framer's registers with
a ``clk_sample`` register, the block output enable, which is low from the first sample edge at which
the dividers are forced to the first at which they run again (*Opaleye-SVR specification*, Block
output enable). After the first reset the ports behave cycle for cycle as without it. In the first reset
after power-up they are 0 on the pins from a+9, counted from the first sample edge, and the receiver
takes 0 at every rise of ``blk_clk`` from a+9 to the first block; without eco3 it can take the power-up
values at the first rise after the release.

After the first reset the enable's path to the two ports has two sample cycles (before a+9 of the
first reset nothing that the receiver takes is promised). Sign-off and flat timing time it with a
setup multicycle of 2 and a hold multicycle of 1 from ``clk_sample`` (``constraints/svr_top_eco3.func.sdc``),
so a chip that times the block flat reads that file after the block's own constraints. After the first
reset no transition passes from the enable to the ports, since the framer's registers hold 0 whenever it
changes, so the hand-off views cut the path (``constraints/svr_top_eco3.views.sdc``) and the Liberty
gives both ports the arcs of the framer's registers alone, as before eco3.

.. list-table:: eco3 in spare cells
   :header-rows: 1
   :widths: 24 14 16 14 32

   * - Top
     - Spare cells
     - Nets routed again
     - Their wire
     - Clusters
   * - 1.0 GHz with eco2
     - 5
     - 14, 5 of them new
     - 345.7 um
     - 21 (flop), 41 and 43 (a NOR2 and an inverter before each port driver)
   * - 1.2 GHz with eco2
     - 7
     - 16, 7 of them new
     - 378.8 um
     - 19 (flop, NOR2 and inverter for its D), 43 (a NOR2 and an inverter for each port)
   * - RF128
     - 5
     - 13, 5 of them new
     - 271.1 um
     - 22 (flop), 31 (a NOR2 and an inverter for each port)


Not checked
===========

* The Liberty is written and compared for func mode alone, at SS and FF. No TT view, no shift-mode
  view and no power model are written. The check compares port arcs only, not the minimum periods,
  pulse widths, clock tree arcs, pin capacitances or limits.
* The reserved M7 tracks of the LEF are counted, not checked against the GDS by a DRC run.
* Crosstalk is not analysed at either level, and current density is not judged.
* The open items of run svr_top-signoff-5 (Stokes port buffers, flat hold into the top's own flops,
  path skew at the SRAM clock pins) are closed in run svr_top-signoff-8.
