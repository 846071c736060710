=========================
Opaleye-SVR design review
=========================

The plan was reviewed before design work against the requirements alone, by working concrete cases
through it. Rows 1 to 12 are the first review of the plan. Rows 13 to 16 are a second review of the
changed plan. Every fix below is part of the specification. A covering run marked planned has not
been done yet.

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
     - four-state reset simulation from a random start, bench run divreset (planned)
   * - 2
     - With a synchronizer on ``ahb_hresetn``, a write in the first cycle after reset is dropped and
       a read returns 0 with OKAY.
     - high
     - ``ahb_hresetn`` is deasserted on ``clk_fabric`` and used directly as a synchronous reset,
       timed as an AHB input.
     - bench run resets, access in the first cycle after the fabric reset (planned)
   * - 3
     - A lane divider one cycle early launches its sums one cycle before the tracker captures them,
       leaving 1 ns, and no port shows it.
     - high
     - Each lane drives ``quarter_phase``, and the top compares the four phases with its own into
       ``STATUS.PHASE_MISMATCH``.
     - four-state simulation after reset and after a realignment, bench run realign (planned)
   * - 4
     - A realignment that holds a /4 makes a 20-sample window. S0 = 205 sums to 4,100, wraps to 4,
       and the tracker divides the carrier power by about 800.
     - medium
     - A held window clears ``sum_full`` and the tracker skips it. The carrier power has a floor
       before the inverse square root.
     - bench run realign at every divider phase with full-scale S0, model test at the floor
       (planned)
   * - 5
     - A realignment write completes and ``rst_sample_n`` falls before the request reaches the
       sample domain. The command is lost silently, or a handshake reset on one side replays it.
     - medium
     - The command stays pending until acknowledged. A datapath reset while it is pending sets
       ``REFUSED``, and both ends of the handshake return to idle together.
     - bench run resets, datapath reset in each cycle of the crossing (planned)
   * - 6
     - Free-running SRAM clocks draw 4.0 mW in the clock pins, about 4.6 mW per SRAM and 73 mW for
       16, against 2 mW per SRAM in the IR-drop target.
     - medium
     - ``wclk`` is gated to each SRAM's write cycle and ``rclk`` to the read beats, about 2.1 mW per
       SRAM.
     - sign-off power on the sustained workload, per-SRAM power (planned)
   * - 7
     - The 1 ns crossings had shares of 0.60 + 0.25 ns. With 30 ps uncertainty, 100 ps skew and
       about 37 ps of OCV, slack is -17 ps.
     - high
     - Shares add to at most 0.80 ns. A multicycle capture of the coefficient was not taken,
       because the requirements fix one sample period for it.
     - flat timing across the hierarchy at SS, per crossing and per lane (planned)
   * - 8
     - The loop was counted from the window's last sample (22 cycles, 6 spare), and the
       accumulator step was not exact.
     - medium
     - The loop is counted from the port with every step on a fixed edge, giving 25 cycles and 3
       spare.
     - bench run workload (loop_cycles), model with the same latency (planned)
   * - 9
     - In R180 and MX the SRAM write-data pins sit 14.6 to 20.6 um up the edge, so the write fan-in
       crosses the mask and address pins.
     - medium
     - Channel widths come from the LEF pin order, masks are tied on the outer side, and the
       longest write route sets the fields budget.
     - first placement of the top, global route without overflow in the SRAM channels (planned)
   * - 10
     - ``rst_n`` as a synchronous reset on 1,450 or more lane registers needs three buffer levels,
       slack -6 ps, -56 ps at a register clocked 50 ps early.
     - high
     - The crossing ends on one register at ``rst_n`` and one at ``phase_align``, fanned out in the
       next cycle. Shares are top 0.50 ns and lane 0.25 ns.
     - lane timing with its port budgets, flat timing across the hierarchy (planned)
   * - 11
     - A 0.20 ns lane share for the fields leaves 170 ps against about 155 ps of clock-to-QN, port
       buffer and wire, with 50 ps of allowed register lateness.
     - high
     - Lane share 0.30 ns and top share 0.45 ns.
     - lane timing with its port budgets, flat timing across the hierarchy (planned)
   * - 12
     - With each lane's SRAM group above it, the centre of the strip is about 52 x 38 um, and the
       tracker needs about 3,250 um2.
     - medium
     - Eight SRAMs at each end of the strip free about 100 x 38 um at the centre.
     - first placement of the top, utilization by region (planned)
   * - 13
     - The framer had no rule for invalid samples.
     - medium
     - The write counter starts at the first cycle after reset with all four valids high and then
       counts every cycle. A block with an invalid cycle is sent with ``blk_valid`` = ``blk_start``
       = 0.
     - bench run valid (planned)
   * - 14
     - Asynchronous reset assertion could make a divider flop metastable and put a runt pulse on
       ``blk_clk``.
     - high
     - Both edges of ``rst_sample_n`` are synchronized by two flops without asynchronous clear, and
       the divider and datapath resets derive from them.
     - bench runs divreset and resets, four-state reset simulation (planned)
   * - 15
     - Under the 2.5 ns crossing bound the sample domain could capture the configuration before it
       settled.
     - high
     - The holding register is loaded one fabric cycle (2.5 ns) before ``req`` rises. With the
       two-flop synchronizer the capture comes at least 2.5 + 1 + 1 = 4.5 ns after the load, so the
       2.5 ns bound on the payload leaves 2.0 ns.
     - crossings check of sign-off, set_max_delay of 2.5 ns on every crossing in the constraints
       (planned)
   * - 16
     - A fabric reset during a transfer could leave a corrupt configuration in the datapath.
     - medium
     - The holding register has no reset and is frozen while the handshake is busy. The fabric
       reset lasts at least 4 fabric cycles, which covers the return of request and acknowledge
       to idle.
     - bench run resets (planned)
