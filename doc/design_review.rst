=========================
Opaleye-SVR design review
=========================

The plan was reviewed before design work against the requirements alone, by working concrete cases
through it. Rows 1 to 12 are the first review of the plan. Rows 13 to 16 are a second review of the
changed plan. Rows 17 to 22 are changes made during design, and rows 23 to 29 changes made during
layout closure, each with the case that required it. Rows 30 to 37 are the review of eco1, the
change that makes every datapath reset pulse a complete reset, against the requirements, the plan
and the changed sections of the specification before the patch was written. Rows 38 to 42 are the
review of speed grade 1G2, the RTL of release 1.1 at a 1.200 GHz sample clock. Rows 43 to 46 are the
review of the metal-fix readiness of release 1.3 (spare cells, the metal revision and eco2), row 47 a
finding from the review of release 1.2, and row 48 a change made during the layout of release 1.3. Rows
49 to 53 are the review of release 1.4's power recovery, rows 54 to 58 the review of derivative
RF128, the top on eight 128x64 SRAMs, and rows 59 to 61 the review of eco3, the block output enable,
written after the power-up case of row 59 was found.
Every fix below is part of the specification. A covering run marked run has been done and passes,
and the one marked not yet run waits for the clean run of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - The /4 count was reset with the datapath. Reset held with the count at 0 or 2 gives no
       divided edge, so half-rate and quarter-rate registers never reset, ``blk_clk`` stops on beat
       0 and ``sum_full`` stays unknown.
     - high
     - The six dividers have their own reset, released on one edge 8 sample cycles before the
       datapath reset. The minimum reset length is derived from it.
     - four-state reset simulation from an unknown start, bench run divreset (run)
   * - 2
     - With a synchronizer on ``ahb_hresetn``, a write in the first cycle after reset is dropped and
       a read returns 0 with OKAY.
     - high
     - ``ahb_hresetn`` is deasserted on ``clk_fabric`` and used directly as a synchronous reset,
       timed as an AHB input.
     - four-state reset simulation, read in the first cycle after the fabric reset (run, value
       known), bench run resets (run)
   * - 3
     - A lane divider one cycle early launches its sums one cycle before the tracker captures them,
       leaving 1 ns, and no port shows it.
     - high
     - Each lane drives ``quarter_phase``, and the top compares the four phases with its own into
       ``STATUS.PHASE_MISMATCH``.
     - four-state phase simulation, dividers in phase after reset and after seven realignments,
       bench run realign (run, mismatch not provoked)
   * - 4
     - A realignment that holds a /4 makes a 20-sample window. S0 = 205 sums to 4,100, wraps to 4,
       and the tracker divides the carrier power by about 800.
     - medium
     - A held window clears ``sum_full`` and the tracker skips it. The carrier power has a floor
       before the inverse square root.
     - model tests at the floor, bench run realign with full-scale S0 at holds 0, 1, 2 and 3 (run)
   * - 5
     - A realignment write completes and ``rst_sample_n`` falls before the request reaches the
       sample domain. The command is lost silently, or a handshake reset on one side replays it.
     - medium
     - The command stays pending until acknowledged. A datapath reset while it is pending sets
       ``REFUSED``, and both ends of the handshake return to idle together.
     - bench run cmdreset, datapath reset in each cycle of the crossing (run)
   * - 6
     - Free-running SRAM clocks draw 4.0 mW in the clock pins, about 4.6 mW per SRAM and 73 mW for
       16, against 2 mW per SRAM in the IR-drop target.
     - medium
     - ``wclk`` is gated to each SRAM's write cycle and ``rclk`` to the read beats, about 2.1 mW per
       SRAM.
     - sign-off power on the sustained workload, per-SRAM power (run, svr_top-signoff-8, 1.68 mW
       each, below the 2 mW of the IR-drop target)
   * - 7
     - The 1 ns crossings had shares of 0.60 + 0.25 ns. With 30 ps uncertainty, 100 ps skew and
       about 37 ps of OCV, slack is -17 ps.
     - high
     - Shares add to at most 0.80 ns. A multicycle capture of the coefficient was not taken,
       because the requirements fix one sample period for it.
     - flat timing across the hierarchy at SS and FF, per crossing and per lane (run, svr_top-signoff-8,
       coefficients +171 ps setup at SS at the worst lane)
   * - 8
     - The loop was counted from the window's last sample (22 cycles, 6 spare), and the
       accumulator step was not exact.
     - medium
     - The loop is counted from the port with every step on a fixed edge, giving 25 cycles and 3
       spare.
     - model with the same latency, bench run loop (run, loop_cycles 25)
   * - 9
     - In R180 and MX the SRAM write-data pins sit 14.6 to 20.6 um up the edge, so the write fan-in
       crosses the mask and address pins.
     - medium
     - Channel widths come from the LEF pin order, masks are tied on the outer side, and the
       longest write route sets the fields budget.
     - first placement and routing of the top (run)
   * - 10
     - ``rst_n`` as a synchronous reset on 1,450 or more lane registers needs three buffer levels,
       slack -6 ps, -56 ps at a register clocked 50 ps early.
     - high
     - The crossing ends on one register at ``rst_n`` and one at ``phase_align``, fanned out in the
       next cycle. Shares are top 0.50 ns and lane 0.25 ns.
     - lane timing with its port budgets at placement (run, +44 ps) and at the lane's sign-off
       (run, +38 ps), flat timing across the hierarchy (run, svr_top-signoff-8)
   * - 11
     - A 0.20 ns lane share for the fields leaves 170 ps against about 155 ps of clock-to-QN, port
       buffer and wire, with 50 ps of allowed register lateness.
     - high
     - Lane share 0.30 ns and top share 0.45 ns.
     - lane timing with its port budgets at placement (run, +44 ps) and at the lane's sign-off
       (run, +38 ps), flat timing across the hierarchy (run, svr_top-signoff-8)
   * - 12
     - With each lane's SRAM group above it, the centre of the strip is about 52 x 38 um, and the
       tracker needs about 3,250 um2.
     - medium
     - Eight SRAMs at each end of the strip free about 100 x 38 um at the centre.
     - first placement of the top (run), superseded by row 17
   * - 13
     - The framer had no rule for invalid samples.
     - medium
     - The write counter starts at the first cycle after reset with all four valids high and then
       counts every cycle. A block with an invalid cycle is sent with ``blk_valid`` = ``blk_start``
       = 0.
     - model tests of the start rule, bench run valid (run)
   * - 14
     - Asynchronous reset assertion could make a divider flop metastable and put a runt pulse on
       ``blk_clk``.
     - high
     - Both edges of ``rst_sample_n`` are synchronized by two flops without asynchronous clear, and
       the divider and datapath resets derive from them.
     - four-state reset simulation, bench runs divreset and resets (run)
   * - 15
     - Under the 2.5 ns crossing bound the sample domain could capture the configuration before it
       settled.
     - high
     - The holding register is loaded one fabric cycle (2.5 ns) before ``req`` rises. With the
       two-flop synchronizer the capture comes at least 2.5 + 1 + 1 = 4.5 ns after the load, so the
       2.5 ns bound on the payload leaves 2.0 ns.
     - set_max_delay on every crossing in the constraints, 1.0 ns into the sample domain and 2.5
       ns into the fabric domain, crossings check of sign-off (run, svr_top-signoff-8)
   * - 16
     - A fabric reset during a transfer could leave a corrupt configuration in the datapath.
     - medium
     - The holding register has no reset and is frozen while the handshake is busy. The fabric
       reset lasts at least 4 fabric cycles, which covers the return of request and acknowledge
       to idle.
     - four-state reset simulation, fabric reset during a transfer, bench run resets, fabric reset
       in each of the first five fabric cycles after a ``GAIN`` write (run)
   * - 17
     - At W = 14 a lane has about 9,300 cells, not 24,000, and the utilization targets give a
       228.0 x 113.9 um die. The SRAM groups then take 190 um of the 224 um core width, so the
       100 x 38 um centre of row 12 does not exist, while the tracker alone needs about 3,570 um2
       at 52%.
     - medium
     - The outline is derived from the synthesized areas. The tracker and ``svr_clocks`` are
       placed in the 33 um centre gap and the 17.9 um band between the lanes and the SRAMs.
     - placement of both levels (run, lanes at 57.7%, top free area at 51.9%, positive slack on
       every clock), routing and sign-off of the lane (run), routing of the top (run), sign-off of
       the top (run, svr_top-signoff-8)
   * - 18
     - With at least two idle half-rate cycles between blocks the reader is exactly as fast as the
       writer. Every realignment that lengthens a half-rate cycle then adds one sample cycle of lag
       until the next datapath reset, and about 200 of them would let the ring be overwritten
       before it is read.
     - medium
     - The reader needs one idle half-rate cycle. Steady state keeps two, and a single one occurs
       once after a lengthened cycle, so the lag stays at three half-rate edges.
     - bench run realign, constant lag in half-rate edges and a single idle cycle only after a
       lengthened ``blk_clk`` cycle (run)
   * - 19
     - In RTL simulation a divided clock rises after the sample-domain registers of the same edge
       have updated. A lane sum register that read the accumulator took the next window's value,
       and every divided-domain register that reads a sample register changing at its edge would do
       the same, while silicon takes the old value.
     - high
     - Every such source loads only at sample edges that are not edges of the reading clock: the
       lanes' window copy, the divided-domain resets, the framer's published block count and the
       sample-side configuration.
     - four-state reset and phase simulations, gate-level simulation of the lane's routed netlist
       (run), of the top's netlist (run, svr_top-signoff-8)
   * - 20
     - The fabric side drops ``req`` only once its ``DP_RESET`` synchronizer has resolved. When it
       resolves late, ``req`` is still high as the sample side leaves a short datapath reset, and a
       realignment already reported as ``REFUSED`` is replayed. Seen in simulation with that
       synchronizer held for three fabric cycles.
     - medium
     - After a datapath reset the sample side takes a request only once it has seen ``req`` low.
     - four-state reset simulation with a realignment in flight at the datapath reset, bench run
       cmdreset (run). The bench cannot make the synchronizer resolve late.
   * - 21
     - The realignment pulse left with the configuration capture, only at a sample edge that is not
       a quarter edge, so a realignment written over AHB reached the dividers with the /4 count at
       1, 2 or 3. Dividers in phase held 2, 3 or 0 cycles, and the hold of one could not be produced
       or checked over AHB.
     - low
     - The pulse leaves at the first sample edge that sees the request, at any divider phase. Only
       the configuration capture waits for an edge that is not a quarter edge.
     - four-state phase simulation, holds of 1, 3, 3, 3, 2, 1 and 0 cycles, bench run realign,
       every hold from 0 to 3 (run)
   * - 22
     - The dividers stopped at the edge at which the datapath reset arrived, so the half-rate output
       registers never took it. A beat launched before the stop stayed on the block output through
       the reset with ``blk_valid`` = 1 and was taken at the first ``blk_clk`` rise after it.
     - medium
     - The datapath reset asserts one edge after the synchronized reset, and the divider reset only
       after nine cycles of it, so every divided domain takes its reset on a running clock. The
       minimum ``rst_sample_n`` low time becomes 12 sample cycles.
     - four-state reset simulation, bench runs resets, divreset and cmdreset (run)
   * - 23
     - The lanes stood on the core's south edge with no row under them, so the 269 Stokes ports met
       the lanes' pins with no buffer of the top's own.
     - medium
     - A band of eight rows lies between the core's edge and the lanes (four beyond the lanes'
       halo), and each Stokes port has its buffer there under its own lane. The outline is derived
       with the band, 230.256 x 115.020 um.
     - sign-off electrical check of the top, port buffers (run svr_top-signoff-8)
   * - 24
     - The SRAM clock pins came about 95 ps before the registers that drive them, for the SRAMs'
       50 ps hold, and the paths into the SRAMs reached 100.8 ps (``clk_sample``) and 102.1 ps
       (``clk_half``) of skew against the limit of 100.
     - medium
     - The SRAM clock pins meet the registers' mean arrival, and the SRAMs' hold is met by delay
       cells on the address, data and control nets beside their pins.
     - own check clock-targets, skew within each clock (run svr_top-signoff-8)
   * - 25
     - The lanes' registers led the top's by 60 ps, so that the Stokes hold in shift needed no delay
       cell. Flat timing then measured the top's port budgets from a mean arrival 60 ps early, and
       hold into the top's own flops failed by up to 37 ps, while the coefficient path's
       sample-to-divided skew came to -91 ps at SS.
     - medium
     - The lanes' registers meet the top's registers at both corners, and hold repair in the band
       under the lanes covers the Stokes inputs.
     - own checks flat-timing and clock-targets (run svr_top-signoff-8)
   * - 26
     - The Stokes hold in shift (0 ns minimum delay) needs a delay cell as the port buffer of some
       bits, which takes up to 59 ps at SS, against the 0.05 ns that the lane's budget left for the
       wire from the die pin.
     - low
     - The lane's Stokes budget is 0.47 ns, the die's 0.40 ns plus 0.07 ns for the port buffer and its
       wires. Flat timing reports the worst bit of each lane against it.
     - own check flat-timing, Stokes port to lane pin (run svr_top-signoff-8)
   * - 27
     - A hold cell that the repair put on a long write-data net of three SRAMs broke the slew limit
       (440 ps against 320 at SS), which the repair of the global route had met.
     - low
     - Electrical repair runs again after every hold repair, at global route and on the routed wires.
     - sign-off electrical check of the top, slew (run svr_top-signoff-8)
   * - 28
     - The GDS writer put the time into the library and cell records, so a rebuilt lane GDS differed
       from the one that its sign-off run had judged, and the top's levels check depended on the
       order of rebuilds.
     - low
     - The GDS is written without time stamps. The same DEF gives the same bytes, shown by streaming
       the lane and the top twice each.
     - sign-off levels check of the top (run svr_top-signoff-8)
   * - 29
     - Hold paths lose 4 to 6 ps in flat timing against a level alone, and the inputs' 0 ns minimum
       delay in shift counts in flat timing from a lane register whose early latency comes about
       17 ps before the top's own, so the top's AHB input hold missed by 1.1 ps flat while the top
       alone met it by 14 ps.
     - medium
     - The routed hold margin is 10 ps at both levels and the top's setup margin 10 ps. The top
       repairs its AHB, scan and reset inputs in shift against a minimum delay of -20 ps, and the AHB
       inputs take a delay cell as port buffer.
     - own check flat-timing, worst hold +10 ps (run svr_top-signoff-8)

   * - 30
     - The Resets table called ``rst_sample_n`` an asynchronous assertion. With an asynchronous
       clear on the synchronizer a pulse between two edges would reset the datapath, and a runt
       pulse could leave stage 2 undecided for one edge while the extension does not load, which
       is the one-cycle partial reset of release 1.0.
     - high
     - None in the design: both flops of ``svr_reset_sync`` have no asynchronous clear, so the reset
       asserts and releases on sample edges. The specification now says so.
     - bench run shortreset, sub-cycle pulses between edges and at the sampling edge (run)
   * - 31
     - "No minimum length" fails at power-up. With stage 2 and ``reset_released_previous`` powering
       up low, a first pulse of 1 to 8 samples does not load the extension, so the divider request
       never rises and the dividers keep their power-up counts.
     - high
     - The first reset after power-up must be at least 12 sample cycles low, in the specification
       and the interface. Later resets have no minimum.
     - four-state reset simulation of the patched copy (run)
   * - 32
     - The specification named only the extension as powering up unknown, and did not define
       ``reset_released_previous``.
     - medium
     - It defines the flop and names the divider history and release counter too.
     - four-state reset simulation of the patched copy (run)
   * - 33
     - A new assertion at release edge 9 to 15 lets the datapath out of reset for b-8 cycles, and
       the fabric side can see ``DP_RESET`` low for up to three fabric cycles, which the
       specification did not cover.
     - medium
     - None in the design: every fabric cycle that sees ``DP_RESET`` makes the resend pending again
       and clears a transfer in flight, so the resend follows the last release. The resend carries
       no REALIGN and never sets ``REFUSED``. The specification now states this.
     - bench run shortreset, a second pulse in each cycle of the release sequence (run)
   * - 34
     - ``phase_align`` is high for four cycles, not three, and ``DP_RESET`` low for at least 20
       sample cycles, not 19, once every reset is held for 12 cycles.
     - medium
     - Both figures corrected in the specification.
     - bench run shortreset, ``DP_RESET`` seen by the fabric side after every pulse (run)
   * - 35
     - A realignment pulse that the sample side generated just before its own reset reaches the
       dividers during the entry and moves the divider edges of the Entry table.
     - medium
     - None in the design: the dividers stay in phase and every divided register is still reset.
       The specification now says that such a pulse moves the edges by up to three cycles.
     - bench runs cmdreset and shortreset, pulses in each cycle of a realignment's crossing (run)
   * - 36
     - The plan names a synchronizer in each top domain, the specification one shared
       synchronizer, and separate ones could reset one domain alone.
     - medium
     - None: the top has one ``svr_reset_sync``, and the half-rate and quarter-rate resets are
       registers after it (specification, Resets).
     - sign-off crossings check of ``svr_top_eco1`` (run)
   * - 37
     - When ``ack`` meets a datapath reset, ``BUSY`` and ``REFUSED`` can end either way.
     - low
     - None: a realignment in flight when the reset is seen is refused and never replayed, and one
       whose pulse left just before the reset may also set ``REFUSED`` (specification,
       Register bank). Both outcomes are allowed.
     - bench runs cmdreset and shortreset, configuration transfers (run)
   * - 38
     - The tracker's stage-2 recurrence (``rotation_*`` back to ``rotation_*``) meets
       ``clk_quarter`` by +217.7 ps at 4 ns with 30 ps of uncertainty. Scaled to 3.333 ns it misses
       by about 444 ps with 25 ps of uncertainty and 519 ps with 100 ps, and a fourth tracker stage
       would make the loop 29 sample cycles against the limit of 28.
     - high
     - The top is synthesized and placed at the grade's period first. The RTL changes only if a
       report shows that implementation cannot close the path, and then bit exact inside stage 2.
       Implementation closed it, so the RTL is unchanged and the loop stays at 25 cycles.
     - the grade's synthesis and first full pass (*Closure of the 1.2 GHz grade*, +125.1 ps within
       ``clk_quarter`` with 100 ps of uncertainty after the clock tree, +130.8 ps in the last run),
       ``loop_cycles`` 25 from the testbench in the sign-off of ``svr_top_1g2``
   * - 39
     - With 1 ps time precision a bench clock of 0.8333 ns runs at 0.834 ns, and the bench's edge
       index slips near the 1,189th edge.
     - high
     - The grade's bench runs at ``+period_ns=0.832`` (416 ps halves). The simulations carry no
       delays, so the period changes nothing that they check, and the constraints keep 0.8333 ns.
     - sign-off bench and gate-level simulation of ``svr_top_1g2`` and ``svr_lane_1g2`` with the
       unchanged testbench
   * - 40
     - Release 1.1's lane routes at 59.11% in its outline, and 3% more cell area in the same
       outline gives about 60.9%, outside 58 +- 2%, so the grade cannot keep release 1.1's
       outlines.
     - medium
     - An earlier release's outlines are kept only while routed utilization, judged from cell area,
       stays within the bands, and new ones are derived otherwise. In release 1.1's outline the
       grade's lane reached 61.1%, so the lane and the die were derived anew.
     - targets check on the grade's placed and routed levels (lane 58.04% and top
       53.64% routed)
   * - 41
     - A grid strengthened on M7 for the grade takes tracks that the chip keeps, and the targets
       check counted only signal wires on kept tracks.
     - medium
     - The drop is measured at the grade's workload first. A stronger grid uses only vias, M5 and
       M6, or wider M8 and M9 straps at the same pitch. Supply metal stays off the kept M7 tracks,
       and at least as many kept tracks stay open as in release 1.1 (1,027 of 1,200). The targets
       check now counts supply metal on kept tracks as well. At the grade's workload the drop
       reached 2.05%, because VDD had one M8 strap fewer than VSS in the grade's core; the M8
       straps start 3.3 um lower at the same pitch, and M8 and M9 are 2.0 um wide, with M7 and the
       kept tracks unchanged (*Closure of the 1.2 GHz grade*, After the first clean run).
     - sign-off IR check of ``svr_top_1g2`` (1.75% on VDD, 1.44% on VSS), targets check (1,054
       of 1,226 kept tracks open, none with supply metal)
   * - 42
     - Release 1.1's constraints gave paths within ``clk_half`` and within ``clk_quarter`` 30 ps of
       setup uncertainty, where the rule gives 60 and 120 ps at 1.0 GHz and 50 and 100 ps in the
       grade.
     - medium
     - The constraints of both grades follow the rule (specification, Clocks and modes). Release
       1.1's layouts pass every timing check under the rule, so the release is unchanged.
     - *Release 1.1 under the uncertainty rule*, every timing check of release 1.1's layouts passes
       under the rule, rotation recurrence +119.5 ps, sign-off of both grades
   * - 43
     - The base places 12 spare SDFHx1 in each lane and 48 at the top with their clocks tied low. The
       stitch takes every SDFH cell and stops on the first spare, which no clock reaches, and the chain
       checks (the floorplan and scan targets, the scan shift simulation) report every spare flop as a
       scan flop on no chain. The plan also let the eco2 flop stay off the chains.
     - high
     - The stitch and every chain check skip a ``spare_*`` flop whose clock pin is on a tie net, and
       count it once its clock is connected. eco2 stitches its flop into the nearest chain by metal.
     - run: CI's floorplan and scan targets on the base of both grades, the scan shift simulation of
       both eco2 tops, and the fault ``clocked_spare_off_chain`` (a spare flop given a clock but no
       chain fails the scan shift check)
   * - 44
     - ``rst_sample_n`` is released at 12 ns and the top's datapath reset ends at about 24 ns, while
       ``ahb_hresetn`` is released at 40 ns. ``RESET_SEEN`` is held at 0 until then, ``DP_RESET`` is
       already 0, and ``STATUS`` reads 0 after power-up, against the plan's "the first datapath reset
       after power-up sets it". A datapath reset wholly inside a fabric reset is lost in the same way.
     - medium
     - ``RESET_SEEN`` records the datapath resets that the fabric side sees after its own reset ends.
       The specification gives its value after both resets for each order of their release
       (*Datapath reset record*).
     - run: eco2's bench run ``resetseen`` (both release orders, a datapath reset inside a fabric
       reset, an access in the first cycle after each reset) in both grades; it fails on the base
       of release 1.3
   * - 45
     - The plan took the 370 ps fabric tree as the hold that the new flop's inputs from
       ``ahb_hwdata[4]`` and ``ahb_hresetn`` need, which would take 13 to 15 spare buffers on each
       input. The AHB delays are set against the tree's mean arrival, so the tree stands on both sides
       of the check. The plan also gave setup most of the 2.5 ns period, where each side of the flop
       has 1.225 ns after the 1.2 ns port budget and 75 ps.
     - medium
     - eco2 takes both inputs after their port buffers with no spare delay, uses the clusters nearest
       the register bank and splices the read OR at the input of the ``ahb_hrdata[4]`` port buffer.
       Hold is checked in both modes at both corners and in flat timing.
     - run: sign-off of ``svr_top_eco2`` and ``svr_top_1g2_eco2``, and flat timing of both
   * - 46
     - Sign-off coverage holds a module without branches to toggles, and ``svr_revision`` is eight
       tie cells, so its toggle coverage would be 0% in every configuration.
     - medium
     - No exclusion is written. The coverage check counts no point in ``svr_revision``, whose tie
       cells are chosen by generate branches on its parameter, and an exclusion that matches
       nothing fails the check (seen on the first run with it).
     - run: the coverage check of every configuration of release 1.3 passes without an exclusion
   * - 47
     - The sign-off ``sdc`` check holds each clock to its locked least setup uncertainty (25 or
       30 ps), which cannot state the rule's 50 or 60 ps within ``clk_half`` and 100 or 120 ps within
       ``clk_quarter``, so constraints that gave those paths the cross-ratio figure would pass it.
     - medium
     - The targets check loads each grade's constraints in the timer, times paths of every clock
       pair, and fails where a path class's setup uncertainty is below 3% of its capture period (3%
       of the sample period across ratios).
     - run: targets check on both grades, and the fault ``quarter_uncertainty_cross_ratio`` (30 ps
       within ``clk_quarter`` fails it)
   * - 48
     - In the outline of release 1.3, placement's slew repair put two buffers on the output of
       ``u_clocks.quarter_count[1]``, a divider flop clocked ahead of the tree. The tree step took them
       for the path to the quarter-rate root, split off none of the divider's other loads, and
       global routing stopped with 277 ps of hold missed at ``u_clocks.align_stage2``, which the
       chain had put behind the divider flop.
     - high
     - The tree step takes such buffers out before it splits the divider's loads, and the 1.0 GHz
       grade hands the divider's value to its other loads 70% of a tree late, as the 1.2 GHz grade
       does (*Base layers of release 1.3*, run record).
     - run: global route and sign-off hold of ``svr_top`` and ``svr_top_eco1``
   * - 49
     - The draft goals of release 1.4 took each SRAM at 2 mW, so the top's own cells seemed to be 33
       and 40 mW. Sign-off counts each SRAM at its view's power plus the 2 mW allowance (3.68 mW at
       1.0 GHz, 3.99 mW at 1.2 GHz), and the own cells are 6.3 and 8.4 mW. With the lanes at their
       goals the tops would land near 87.8 and 101.5 mW, above the drafted 85.6 and 99.9 mW.
     - high
     - The top's figure is split into lanes, SRAMs and own cells, the lanes carry the cut, and the
       tops' goals are the lanes at their goals with SRAMs and own cells as in release 1.3 (88.3 and
       101.9 mW) (*Opaleye-SVR specification*, Power at the workload).
     - run: *Power of release 1.3* (run record), and sign-off power of the seven configurations
   * - 50
     - A cut of about 4.6% of the 1.0 GHz lane's cell area takes it under its band, a new outline
       narrows the die by about 4.4 um, and about 1,011 kept tracks stay open, so the targets check's
       count of 1,027 fails although no kept track carries metal.
     - medium
     - The rule is a share of the reserved tracks: every kept track free of metal and at least 85.6%
       open. Release 1.3's own 1.0 GHz top left 85.42% open, so its M7 straps moved onto the reserved
       grid's pitch, where each pair closes 6 reserved tracks rather than 7 or 8 (*Opaleye-SVR
       specification*, Outlines of release 1.4).
     - run: the targets check on the routed tops of both grades, seen failing on release 1.3's
       1.0 GHz top (1,031 of 1,207)
   * - 51
     - The flow's shift scenes held ``scan_en`` at 1, and the timer passes no rising edge through a
       gate whose test enable is held at 1, so hold repair never reached the chain links into gated
       flops. The top's tree script took every clock gate for an SRAM gate and moved any gate off the
       half-rate root onto the sample root.
     - medium
     - The flow times its shift scenes with ``scan_en`` free. The tree script tells register gates
       from SRAM gates by their loads, keeps each on its own clock's root and tap, and balances the
       registers behind it with the ungated ones (exercised on the framer's output registers, whose
       gates were then taken out).
     - run: sign-off hold in ``shift`` at both corners, the scan shift simulation and the clock-target
       check, with the lanes' gated copies
   * - 52
     - eco2's flop reads ``ahb_hwdata[4]`` and ``ahb_hresetn`` behind their port buffers with no spare
       delay and held 21.9 ps at FF (1.0 GHz) and 33.2 ps (1.2 GHz) in release 1.3. A rebuilt fabric
       tree whose leaf near the register bank came 22 ps later would fail eco2 at 1.0 GHz while the
       base passes.
     - medium
     - The fabric tree and its clusters keep release 1.3's spread: the trees behind register gates
       are built in a call of their own, since in one call with the others they changed the fabric
       tree's clusters. eco2 runs on every base before its tree is accepted.
     - run: sign-off of ``svr_top_eco2`` and ``svr_top_1g2_eco2`` with no cell added, removed, moved
       or resized, and their flat timing
   * - 53
     - The lane's coefficient port register and its four copies hold in three cycles of four, but the
       lane testbench changes ``coef_data`` at every edge in its traffic, divider and mixed runs. A
       gate opened by the quarter phase loads one edge in four, and a gate that the reset does not
       open leaves the copies at their old value where the model expects 0.
     - medium
     - The port register stays ungated. The copies are gated with an enable set when the port
       register changed at the last edge or by the registered reset (*Opaleye-SVR specification*,
       Coefficient copies), and an assertion holds each copy to what a load at every edge gives.
     - run: the lane testbench's traffic, divider and mixed runs unchanged, the lane's mutants, and
       the four-state gate simulation
   * - 54
     - With the SRAMs read on ``clk_sample``, the second read of a beat falls on the sample edge
       after the half-rate edge at which the reader steps its address. A second read that took the
       reader's address would read row 6b+2j+2, the next beat's first row, instead of 6b+2j+1.
     - high
     - Both reads take their row from a sample-domain copy of the reader's address and enable,
       loaded only at sample edges that are not half-rate edges, so it holds the address that the
       reader took at the last half-rate edge through both reads (*Opaleye-SVR specification*,
       Reads of a beat).
     - run: the block checks of the locked top testbench in all 12 runs on the derivative's RTL.
       Run: the same runs on its synthesized and routed netlists in sign-off's gate simulation, and the directed read-path cases of ``make rf128-cases`` on the RTL and the routed netlist.
   * - 55
     - One of a block's eight reads falls on each of its half-rate edges H2 to H5 (*Opaleye-SVR
       specification*, Read schedule), so the macros' read data changes at the edge at which the
       output register takes the previous beat's second read.
       The divided clock rises after the sample-domain updates in RTL simulation, and with a model
       without delay the register takes the new read, while silicon takes the old one.
     - high
     - The project's model of the 128x64 macro gives ``rdata_out`` the Liberty's 218 ps
       clock-to-output, and the macro's read data is listed among the transfers into the divided
       domains (*Opaleye-SVR specification*, Transfers into the divided domains).
     - run: the same bench runs on the derivative's RTL and, in sign-off's gate simulation, its
       netlists; hold at the output register at SS and FF in sign-off and in flat timing, both
       passing in the clean run of release 1.5 (run record *Release 1.5*)
   * - 56
     - Pairs placed over their own lanes leave gaps of about 31 um between them (a lane's slot of
       54.0 um less a pair of 23.3 um), and the tracker, the register bank and the clock unit do
       not fit between them.
     - medium
     - The macros keep release 1.4's two groups at the ends of the strip, of two facing pairs each,
       which leaves a centre of 120.72 x 46.44 um (*Opaleye-SVR specification*, Outline of RF128).
     - run: run record *Floorplan of the derivative RF128* (tracker recurrence +241.1 ps and
       broadcast +209.5 ps at global route), and sign-off setup at SS, +76.2 ps (clean run of release 1.5)
   * - 57
     - Each group's 512 ``blk_data`` pins at two M5 tracks need 49.15 um of the north edge, more than
       the 47.48 um group, so they cannot lie over their macros as in release 1.4.
     - medium
     - Each group's pins take a span of 55 um at its end of the north edge, reached by a short jog
       in the register band (*Opaleye-SVR specification*, Outline of RF128).
     - run: the floorplan and scan targets in CI (pin sides, both spans), and the derivative's
       placement run
   * - 58
     - eco2's patches change the revision of ``svr_revision`` and the testbench's expected ``ID``,
       which are the lines that the derivative's ``ID`` changes too. A change in release 1.4's RTL
       would alter release 1.4's configurations, and a patch applied before eco2's would make
       eco2's patches fail.
     - medium
     - The derivative has an ``ID`` patch of its own, applied to eco2's copy after eco2's patches
       (*Opaleye-SVR specification*, Identification of RF128).
     - run: the derivative's bench with its ``ID`` patch, and the rebuild of release 1.4's seven
       synthesized netlists, byte-identical. Not yet run: eco2's sign-off in both grades on them,
       which the clean run of release 1.5 holds
   * - 59
     - At the first reset after power-up the sequencer's history can hold ones, which stay while
       ``rst_sample_n`` is low, so the divider request rises in the first cycles and the dividers
       stop before the half-rate registers have had an edge in reset. The receiver takes the
       framer's power-up ``blk_valid`` and ``blk_start`` at the first rise of ``blk_clk``, edge 5
       of the release, for example a block start with the power-up contents of ``blk_data``.
     - high
     - eco3 gates both outputs with a ``clk_sample`` register that is low from the first forced
       edge of the dividers to the first edge at which they run again (*Opaleye-SVR
       specification*, Block output enable).
     - run: the four-state reset simulation from the stop to the first block, and the testbench's
       judging of the rises from a+9 of the power-up reset, in sign-off's gate-level runs from all
       ones; both fail on eco2's RTL (``make eco3-on-base``)
   * - 60
     - A change to the history alone cannot mend row 59: a sequencer that holds the dividers
       forced, with the framer's registers at 1, is a state that a held reset keeps, so a power-up
       in it gives the divided domains no edge before the release whatever the history does.
     - medium
     - The outputs are held at 0 instead of making the sequencer reset the divided domains before
       the stop; those domains take their reset in the release, at half edges 5, 7, 9 and 11, as
       the datapath leaves reset after every reset.
     - reasoning, written in *Opaleye-SVR specification*, Short pulses; run: the gate-level runs
       from all ones, which start in that state
   * - 61
     - The enable launches on ``clk_sample`` into ports timed against ``blk_clk``, so a timer
       takes one sample cycle for it, which the block outputs' 0.90 ns budget does not leave.
     - medium
     - After the first reset the enable changes only at a rise of ``blk_clk`` or at the first
       edge of a force, which holds ``blk_clk`` low for three more edges; in the first reset a
       force of one or two edges can change it earlier, before a+9, where nothing that the
       receiver takes is promised. eco3's constraints give the path a setup multicycle of 2 and a
       hold multicycle of 1 with that reason.
     - run: the testbench's check that the block outputs change only at rises of ``blk_clk``, in
       every run from edge 6 of the first release, and the sign-off of the three configurations
       with eco3

Bench results
=============

All eleven runs of the top-level testbench (workload, loop, valid, resets, divreset, realign,
cmdreset, ahb, shortreset, testmode and random) pass in the sign-off bench check, with
``block_cycles`` 12 and ``loop_cycles`` 25. The lane's own testbench has five runs (workload,
traffic, divider, mixed and testmode) and catches every control mutant of the lane by itself. The
mutants of the top that survive are listed below, each with the reason that no test at the ports
can catch it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason it survives
   * - SRAM write-mask tie stuck at 1
     - the tie cell already drives 1, so the circuit is unchanged
   * - reset of one product register of one lane sample lost
     - the stale product reaches only the field of a port cycle that is never accepted, and the
       framer writes nothing before the first accepted cycle; the lane's own testbench catches it
   * - reset value of ``request_cleared`` stuck at 1 (release 1.1 only)
     - with eco1 every datapath reset outlasts the fabric side's drop of ``req``, so no stale
       request is in view at the release; the bench of release 1.0 catches it with resets of 4
       and 5 cycles

With eco1 applied, all eleven runs of the patched testbench pass on the patched RTL, and the
shortreset run alone catches 37 of the 52 mutants drawn. The patched bench catches 28 of 30 mutants
over all modules and 19 of 20 in control logic, with line coverage 98.7 % and branch coverage
97.6 %. The patched shortreset run fails on the RTL of release 1.0 in its first case (``blk_clk``
rises while the dividers should be held in reset, then the framer's reader-behind-writer
assertion), and the patched dividers simulation fails there with 551 out-of-phase edges.
