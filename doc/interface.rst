=====================
Opaleye-SVR interface
=====================

``svr_top`` has five interfaces: the Stokes input on the south edge, the block output on the north
edge, an AHB-Lite slave on the west edge, the clock and reset pins, and the test ports. Budgets are
given at the die pins as input and output delays against the named clock. Every input is driven by
BUFx4_ASAP7_75t_R and every output is loaded with 4 fF. Formats, pipelines and the edge numbering
(edge n is a rising edge of ``clk_sample``, and a value at an input in port cycle c is captured at
edge c+1) are those of *Opaleye-SVR specification*.


Ports of svr_top
================

Stokes input
------------

The pins of lane k lie on the south edge under lane k.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 16 46

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
   * - ``stokes_data``
     - in
     - 512
     - ``clk_sample``
     - input delay 0.05 to 0.40 ns
   * - ``stokes_valid``
     - in
     - 4
     - ``clk_sample``
     - input delay 0.05 to 0.40 ns

Lane k takes ``stokes_data[128k+127:128k]`` and ``stokes_valid[k]``. The value in port cycle c is
registered at edge c+1 when the datapath is out of reset. ``stokes_valid[k]`` qualifies the four
samples of lane k. Samples are processed whatever their valid, and the valid decides
``field_valid``, the window's ``sum_full``, the framer's start and a block's validity.

Block output
------------

The pins lie on the north edge. ``blk_data`` follows the SRAM columns (see *Opaleye-SVR integration
notes*), and ``blk_clk``, ``blk_valid`` and ``blk_start`` lie at the centre between the two halves
of the bus.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 16 46

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
   * - ``blk_data``
     - out
     - 1024
     - ``clk_half_out``
     - output delay 0.05 to 0.90 ns against the ``blk_clk`` pin
   * - ``blk_valid``
     - out
     - 1
     - ``clk_half_out``
     - as ``blk_data``
   * - ``blk_start``
     - out
     - 1
     - ``clk_half_out``
     - as ``blk_data``
   * - ``blk_clk``
     - out
     - 1
     -
     - half-rate clock forwarded (``clk_half_out``)

The outputs change after a rising edge of the half-rate clock and are captured by the receiver at
the next rising edge of ``blk_clk``. ``blk_data`` comes from the framer's output register, and so do
``blk_valid`` and ``blk_start``; with eco3 those two pass a gate with the block output enable, a
``clk_sample`` register that changes only at a rise of ``blk_clk`` or while ``blk_clk`` is stopped. A block is four beats on consecutive ``blk_clk`` cycles. Two
idle cycles follow it in steady state, and after a realignment that lengthened a ``blk_clk`` cycle a
single idle cycle may separate two blocks once. ``blk_valid`` is 1 on the four beats of a valid
block and ``blk_start`` on its beat 0. On the beats of an invalid block both are 0. Outside beats
both are 0 and ``blk_data`` has no meaning. It holds its last value, except at a datapath reset,
where it may take the data of the beat that the reset cut. In steady state a block starts every 6
``blk_clk`` cycles (12 sample cycles). Beat 0 of a block is on ``blk_data`` three half-rate edges
after the sample edge that writes the block's last word. The contents of each beat and the lag in
sample cycles are given in the specification (Framer).

At a datapath reset ``blk_valid`` and ``blk_start`` return to 0 while ``blk_clk`` still runs, and
the receiver takes at least three idle beats before ``blk_clk`` stops low. ``blk_clk`` first rises
again at edge 5 of the release, and both stay 0 until the first block after the reset. The edges are
given in the specification (Resets). In the first reset after power-up ``blk_clk`` may stop low in
its first cycles, before the half-rate registers have taken their reset. With eco3, ``blk_valid``
and ``blk_start`` are then 0 on the pins, and the receiver takes 0 at every rise, from a+9 of that
reset, counted from the first sample edge, to the first block, whatever state the registers powered
up in. Without eco3 the receiver can then take their power-up values at edge 5 of the release.

AHB-Lite slave
--------------

The pins lie on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 16 46

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
   * - ``ahb_hsel``
     - in
     - 1
     - ``clk_fabric``
     - input delay 0.0 to 1.2 ns
   * - ``ahb_haddr``
     - in
     - 12
     - ``clk_fabric``
     - input delay 0.0 to 1.2 ns
   * - ``ahb_htrans``
     - in
     - 2
     - ``clk_fabric``
     - input delay 0.0 to 1.2 ns
   * - ``ahb_hwrite``
     - in
     - 1
     - ``clk_fabric``
     - input delay 0.0 to 1.2 ns
   * - ``ahb_hsize``
     - in
     - 3
     - ``clk_fabric``
     - input delay 0.0 to 1.2 ns
   * - ``ahb_hwdata``
     - in
     - 32
     - ``clk_fabric``
     - input delay 0.0 to 1.2 ns
   * - ``ahb_hready``
     - in
     - 1
     - ``clk_fabric``
     - input delay 0.0 to 1.2 ns
   * - ``ahb_hresetn``
     - in
     - 1
     - ``clk_fabric``
     - input delay 0.0 to 1.2 ns
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``clk_fabric``
     - output delay 0.0 to 1.2 ns
   * - ``ahb_hresp``
     - out
     - 1
     - ``clk_fabric``
     - output delay 0.0 to 1.2 ns
   * - ``ahb_hrdata``
     - out
     - 32
     - ``clk_fabric``
     - output delay 0.0 to 1.2 ns

The requirements give no minimum delay for the AHB-Lite pins. It is taken as 0 ns, the harder case
for hold.

Clocks and resets
-----------------

``clk_sample`` and ``rst_sample_n`` lie at the south centre, and ``clk_fabric`` and ``clk_scan``
on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Requirement
   * - ``clk_sample``
     - in
     - 1
     - 1.000 GHz
   * - ``clk_fabric``
     - in
     - 1
     - 400 MHz, asynchronous to ``clk_sample``
   * - ``clk_scan``
     - in
     - 1
     - 100 MHz, used in shift mode only
   * - ``rst_sample_n``
     - in
     - 1
     - asynchronous, any length with ``clk_sample`` running (the first after power-up at least 12
       sample cycles), path to the synchronizer bounded to 2.5 ns

Test
----

``test_mode`` and ``scan_en`` lie on the west edge. The scan ports of lanes 0 and 1 and bits [35:32]
lie on the west edge, and those of lanes 2 and 3 and bits [39:36] on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 16 46

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
   * - ``test_mode``
     - in
     - 1
     -
     - static in ``func``, input delay 0.0 to 4.0 ns in ``shift``
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - static in ``func``, input delay 0.0 to 4.0 ns in ``shift``
   * - ``scan_in``
     - in
     - 40
     - ``clk_scan``
     - input delay 0.0 to 4.0 ns in ``shift``
   * - ``scan_out``
     - out
     - 40
     - ``clk_scan``
     - output delay 0.0 to 4.0 ns in ``shift``

In ``func`` mode ``test_mode`` and ``scan_en`` are 0, and the test ports are timed at 0 to 40% of
the functional clock period. In ``shift`` mode both are 1. ``scan_in[8k+7:8k]`` and
``scan_out[8k+7:8k]`` are lane k's chains and bits [39:32] the top's own. Chains are stitched in
layout, so in the RTL ``scan_out`` is 0 and ``scan_in`` is unread.


Ports of svr_lane
=================

Budgets are the lane shares of the boundary budgets in the specification (Floorplan and clocking),
named here by path. Lane pins are on M5 on the north edge, except the Stokes input on the south
edge. W is ``COEF_WIDTH``, which is 14. The port registers (the input register and the coefficient
register at ``coef_data``) reset one edge ahead of the lane's other registers, as the specification
describes (Resets).

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 16 50

   * - Port
     - Dir
     - Width
     - Clock
     - Behaviour and budget
   * - ``clk_sample``
     - in
     - 1
     -
     - sample clock, ``clk_scan`` in shift mode
   * - ``rst_n``
     - in
     - 1
     - ``clk_sample``
     - datapath reset, active low, one register at the pin. A value in port cycle c reaches the
       port registers at edge c+2 and the other registers at c+3, so after a low-to-high change in
       cycle c the first accepted port cycle is c+1. Budget: reset and phase pulse.
   * - ``phase_align``
     - in
     - 1
     - ``clk_sample``
     - one register at the pin, acting on the divider at edge c+2 for port cycle c. One high cycle
       is a realignment, two or more a divider reset. Budget: reset and phase pulse.
   * - ``quarter_phase``
     - out
     - 1
     - ``clk_sample``
     - 1 in the cycles in which the lane's /4 count is 3. Budget: fields to framer.
   * - ``stokes_data``
     - in
     - 128
     - ``clk_sample``
     - four samples, registered at edge c+1. Input delay 0.05 to 0.47 ns.
   * - ``stokes_valid``
     - in
     - 1
     - ``clk_sample``
     - as ``stokes_data``
   * - ``field_data``
     - out
     - 64
     - ``clk_sample``
     - fields of port cycle c after edge c+4. Budget: fields to framer.
   * - ``field_valid``
     - out
     - 1
     - ``clk_sample``
     - ``stokes_valid`` of port cycle c after edge c+4
   * - ``sum_s0`` to ``sum_s3``
     - out
     - 12 each
     - lane ``clk_quarter``
     - window sums, changing only in the sample cycle after a lane quarter edge. Budget: sums to
       tracker.
   * - ``sum_full``
     - out
     - 1
     - lane ``clk_quarter``
     - as the sums
   * - ``coef_data``
     - in
     - 6W (84)
     - ``clk_sample``
     - registered at every sample edge, reset to 0. Budget: coefficient broadcast.
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``clk_scan``
     - the lane's chains, 0 and unread in the RTL

``quarter_phase`` gives the phase of the lane's quarter-rate clock at the boundary, which the sum
ports need because they leave on that clock.


Registers
=========

Addresses are byte addresses of 32-bit words. Bits not listed read 0 and ignore writes. Addresses
0x018 to 0xFFC are unmapped.

.. list-table::
   :header-rows: 1
   :widths: 9 12 9 16 12 13 29

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - [31:0]
     -
     - RO
     - 0x5356_5202
     - design identifier, with the metal revision in bits [7:0]
   * - 0x004
     - ``CONTROL``
     - [0]
     - ``TRACK_EN``
     - RW
     - 1
     - the tracker updates its state on full windows
   * -
     -
     - [6:4]
     - ``STEP``
     - RW
     - 3
     - step shift k = 6 + STEP
   * - 0x008
     - ``GAIN``
     - [7:0]
     - ``GAIN``
     - RW
     - 16
     - coefficient gain GAIN/16
   * - 0x00C
     - ``FLOOR``
     - [14:0]
     - ``FLOOR``
     - RW
     - 64
     - carrier-power floor, at least 16 in effect
   * - 0x010
     - ``COMMAND``
     - [0]
     - ``REALIGN``
     - WO, reads 0
     -
     - write 1 to request a realignment, 0 has no effect
   * - 0x014
     - ``STATUS``
     - [0]
     - ``BUSY``
     - RO
     - 0
     - a configuration transfer is pending or in flight
   * -
     -
     - [1]
     - ``REFUSED``
     - W1C, sticky
     - 0
     - a realignment request was dropped by a datapath reset
   * -
     -
     - [2]
     - ``PHASE_MISMATCH``
     - RO
     - 0
     - a lane divider was seen out of phase with the top's
   * -
     -
     - [3]
     - ``DP_RESET``
     - RO
     - 0
     - the datapath is in reset
   * -
     -
     - [4]
     - ``RESET_SEEN``
     - W1C, sticky
     - 0
     - the fabric side has seen a datapath reset since the bit was cleared

As words the reset values are ``CONTROL`` 0x0000_0031, ``GAIN`` 0x0000_0010, ``FLOOR`` 0x0000_0040
and ``STATUS`` 0x0000_0000.

``ID[7:0]`` is the metal revision. Each of its bits is a tie cell, so that a change in metal alone can
move a bit to a spare tie cell of the other value. Release 1.3 reads 0x5356_5202 with eco2 and
0x5356_5201 without it, as do the earlier releases, which have no ``RESET_SEEN``. Derivative RF128,
the top on eight 128x64 SRAMs, reads 0x5356_3801, with the design identifier 0x38 in ``ID[15:8]``
and the metal revision 0x01 of its own base layers (see the specification, Derivative RF128).

``BUSY`` is 1 from the write that makes a transfer pending until the fabric side sees the
acknowledge of the last pending transfer. It is also 1 from the cycle after the fabric side first
sees ``DP_RESET`` until the automatic resend after the datapath reset is acknowledged. Software can
take ``BUSY`` = 0 to mean that the datapath holds the register values, except after a fabric reset
alone (see `Resets at the ports`_).

``REFUSED`` is set when a datapath reset drops a transfer that carried REALIGN. It stays set until
software writes 1 to it or the fabric is reset.

``PHASE_MISMATCH`` and ``DP_RESET`` are levels from the sample domain seen through two flops, so a
read shows them two to three fabric cycles late. ``PHASE_MISMATCH`` is sticky in the sample domain
and is cleared only by a realignment or a datapath reset. ``DP_RESET`` follows the top's own
datapath reset, which is asserted from edge a+4 of reset entry to edge 12 of the release in the
specification's reset tables.

``RESET_SEEN`` is set at the end of every fabric cycle in which ``DP_RESET`` is 1, so it follows
``DP_RESET`` one cycle late and stays set after the datapath leaves reset. A write of 1 clears it in a
cycle in which ``DP_RESET`` is 0, and the fabric reset clears it.
The bit therefore records only the datapath resets that the fabric side sees out of its own reset. A
datapath reset whose ``DP_RESET`` has fallen again before ``ahb_hresetn`` rises leaves it 0, and so
does a pulse on ``rst_sample_n`` that the synchronizer never samples low.


AHB-Lite behaviour
==================

The slave has zero wait states. ``ahb_hreadyout`` is always 1 and ``ahb_hresp`` always OKAY, for
unmapped and read-only addresses too.

* A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1 (NONSEQ or SEQ)
  at the end of its address phase. IDLE and BUSY transfers are ignored.
* Every transfer is treated as 32 bits at word address ``ahb_haddr[11:2]``. ``ahb_hsize`` and
  ``ahb_haddr[1:0]`` are ignored, so a byte or halfword write writes all 32 bits of ``ahb_hwdata``
  to the word. Software must use word transfers.
* Write data is taken at the end of the data phase, and the register changes at that edge.
* Read data is driven in the data phase. A read in the transfer right after a write to the same
  register returns the written value, and a read of ``STATUS`` right after a configuration write
  shows ``BUSY`` = 1.
* Unmapped addresses read 0 and ignore writes. Writes to ``ID`` and to the read-only bits of
  ``STATUS`` are ignored.
* While ``ahb_hresetn`` is low, transfers are ignored, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is
  OKAY. ``ahb_hrdata`` is 0 from the first ``clk_fabric`` edge that sees the reset, so a read whose
  data phase is the first reset cycle still returns its data. A write whose data phase falls in a
  reset cycle has no effect. A transfer whose address phase is the first cycle after the reset is
  taken, because ``ahb_hresetn`` is used without a synchronizer.

To realign the dividers, software writes 1 to ``COMMAND.REALIGN``, waits for ``BUSY`` = 0, then
reads ``STATUS``. ``REFUSED`` = 1 means a datapath reset intervened, and software clears it and may
write the command again. ``PHASE_MISMATCH`` = 0 means the six dividers agree. The pulse reaches the
dividers at any /4 count, so dividers that are already in phase hold for 0 to 3 sample cycles
(specification, Realignment).


Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - Seen at the ports
   * - ``rst_sample_n``
     - Any pulse that the synchronizer samples low gives a complete datapath reset, and a pulse
       that it never samples low has no effect. The first reset after power-up must be at least 12
       sample cycles low. Port cycle 12 is the
       first whose samples are accepted, with edge 0 as in the specification (Resets, Release). ``blk_valid`` and ``blk_start`` fall to 0 before
       ``blk_clk`` stops low, and stay 0 until the first block; in the first reset after power-up,
       with eco3, they are 0 from a+9 (see Block output). ``blk_clk`` first rises at edge 5.
       ``STATUS.DP_RESET`` is 1 while the datapath is in reset, and ``STATUS.RESET_SEEN`` records
       the reset. The register values are kept and resent to the datapath.
   * - ``ahb_hresetn``
     - At least 4 fabric cycles low, deasserted on ``clk_fabric``. The registers return to their
       reset values and the bus is idle. The datapath keeps its configuration and the block output
       continues.

``STATUS`` reads as follows around each reset, with no realignment refused and
``PHASE_MISMATCH`` at 0. A read in a named cycle is one whose address phase is that cycle. The fabric
side sees a datapath reset end when ``DP_RESET`` falls, two to three fabric cycles after edge 12 of
the release, so ``STATUS`` keeps its value while ``rst_sample_n`` rises. When both resets are
asserted, at power-up or later, ``RESET_SEEN`` ends at 1 if ``DP_RESET`` is still 1 in the first
cycle after ``ahb_hresetn`` rises. That holds when the first fabric edge that samples ``ahb_hresetn``
high comes at most one fabric cycle after edge 12 of the release. When it comes two fabric cycles or
more after edge 12, the datapath reset has ended first and ``RESET_SEEN`` stays 0. In between, either
can happen.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Resets
     - Read
     - ``STATUS``
   * - ``ahb_hresetn`` alone
     - first cycle after ``ahb_hresetn`` rises, and later
     - 0x0000_0000
   * - ``rst_sample_n`` alone
     - first read that returns ``DP_RESET`` = 1
     - 0x0000_0008
   * -
     - later reads while ``DP_RESET`` is 1
     - 0x0000_0019
   * -
     - first read that returns ``DP_RESET`` = 0
     - 0x0000_0011
   * -
     - once the resend is acknowledged
     - 0x0000_0010
   * - both, ``ahb_hresetn`` released first
     - first cycle after ``ahb_hresetn`` rises
     - 0x0000_0019
   * -
     - first cycle after ``DP_RESET`` falls
     - 0x0000_0011
   * -
     - once the resend is acknowledged
     - 0x0000_0010
   * - both, ``DP_RESET`` fallen first
     - first cycle after ``ahb_hresetn`` rises, and later
     - 0x0000_0000


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - SRAM read and write on one address
     - They never meet in one cycle. A block is read only after its last word is written, and its
       first address is written again 241 sample cycles after that, long after the block is read.
       The macro gives no defined result for a read and a write of one address on its two
       clocks, so ``svr_framer`` asserts this once its half-rate reset has been seen. A read and
       a write of different addresses of one SRAM in one cycle are independent.
   * - W1C write of ``REFUSED`` in the cycle in which a datapath reset sets it
     - The set wins and ``REFUSED`` stays 1.
   * - W1C write of ``RESET_SEEN`` while ``DP_RESET`` is 1
     - The set wins and ``RESET_SEEN`` stays 1. A write of 1 in the first cycle in which
       ``DP_RESET`` is 0 again clears it.
   * - Configuration write while a transfer is in flight
     - The register changes at once. The transfer in flight carries the values loaded before it,
       and a new transfer with the newest values follows. A write in the cycle in which the
       holding register is loaded goes in the next transfer.
   * - Several REALIGN writes before the transfer leaves
     - They merge into one realignment. A REALIGN written while a transfer with REALIGN is in
       flight gives a second pulse, which realigns all six dividers together once more, holding them
       for 0 to 3 sample cycles.
   * - Realignment against a block in flight
     - When the half-rate divider holds, one ``blk_clk`` cycle lengthens by one sample cycle and the
       beats continue. The reader may then leave a single idle cycle before the next block, once, and
       the lag from write to read, in half-rate edges, is unchanged. No block is lost or repeated.
   * - Realignment against a window
     - A window in which a lane divider held is not full, and the tracker skips it. The six
       dividers hold together, so the sums keep their quarter-rate path.
   * - REALIGN against a datapath reset
     - A REALIGN pending or in flight when the fabric side sees ``DP_RESET``, or written while it is
       1, sets ``REFUSED`` and is not replayed. The datapath reset restarts the dividers in phase
       anyway. ``REFUSED`` can also be set for a realignment whose pulse left just before the
       reset (specification, Register bank).
   * - Request still high when a short datapath reset ends
     - The sample side takes no request after a datapath reset until it has seen ``req`` low, so a
       request that the fabric side drops late is not taken and a refused realignment is not
       replayed.
   * - Configuration write against a datapath reset
     - The register changes at once, and the values reach the datapath in the automatic resend
       after the datapath leaves reset.
   * - Fabric reset alone during a transfer
     - The holding register has no reset and is frozen while the handshake is busy, so the sample
       side takes it whole or not at all. The datapath keeps a consistent configuration. The
       registers return to their reset values, and the next configuration write sends them with
       it.
   * - Fabric and datapath resets together
     - Assertion and release may come in any order.
   * - Datapath reset during a block
     - The block ends and may have fewer than four beats. The receiver must discard it.
   * - Invalid samples
     - Fields are computed and marked invalid, and the window is not full. The framer's write
       counter starts at the first cycle with all four lanes valid. After that, a block with an
       invalid cycle is still sent, with ``blk_valid`` = ``blk_start`` = 0.
   * - Configuration capture against the tracker stages
     - The sample side captures a transfer only at a sample edge that is not a quarter edge. The
       tracker registers the configuration at every quarter edge, and a stage result registered at
       quarter edge E uses the values registered at E-4. The window at which a new value first
       applies is not fixed, because the crossing is asynchronous. After a datapath reset the first
       windows use the reset values until the resend arrives.
   * - ``PHASE_MISMATCH`` set against its clearing
     - They cannot meet. A realignment clears it and masks the comparison for 8 sample cycles, and a
       datapath reset clears it and masks it during the divider reset.
   * - Datapath reset against a realignment pulse
     - The divider reset wins, because ``phase_align`` stays high.
