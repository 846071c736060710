=========================
Opaleye-SVR specification
=========================

Opaleye-SVR is the Stokes vector receiver and overlap-save framer of one wavelength in a
self-coherent optical receiver DSP. A carrier rides one polarization and the complex signal rides
the other. The block takes 16 Stokes samples in each cycle of a 1.000 GHz sample clock, rotates
every sample into an 8-bit I and Q field with a tracked 2x3 matrix, and writes the fields into a
ring of 4,096 fields held in 16 SRAMs. Blocks of 256 samples, overlapping by 64, leave on the north
edge as four half-rate beats of 64 samples, one block every 12 sample cycles. A second speed grade
runs the same design at 1.200 GHz (see `Speed grade 1G2`_). The kit is ASAP7. The requirements are
those of "Statement of work: Opaleye-SVR". Ports and registers are specified in *Opaleye-SVR
interface*.

Four lane partitions each take four samples per cycle. A lane registers its samples at its south
edge, multiplies S1 to S3 by six coefficients, rounds the results to fields and registers them at
its north edge. The lane also sums S0 to S3 over each quarter-rate window. The tracker in the top
adds the four lanes' sums, turns its rotation a small step against the sign of the two off-axis
components, estimates the carrier power and broadcasts six new coefficients to all lanes. The
framer writes the lanes' fields into the SRAMs and reads overlapping blocks out at half rate. An
AHB-Lite register bank on the fabric clock holds the configuration, which crosses into the sample
domain by a handshake.


Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 12 11 14 11 11 41

   * - Level
     - Module
     - Instances
     - Planned cells
     - Built cells
     - Contents
   * - lane partition
     - ``svr_lane``
     - ``u_lane0`` to ``u_lane3``
     - 9,300 each
     - 9,449 each
     - input and lane coefficient registers, ``svr_lane_rotate`` (coefficient copies, 24
       multipliers with rounding, field registers), ``svr_lane_sums`` and ``svr_lane_clocks``
       (pin registers and the /4 divider)
   * - top
     - ``svr_top``
     - one
     - 20,800 own
     - 22,696 own
     - ``svr_tracker`` (``u_tracker``), ``svr_framer`` (``u_framer`` with ``u_sram0`` to
       ``u_sram15``), ``svr_clocks`` (``u_clocks``), ``svr_regbank`` (``u_regbank``) and the four
       lanes as hard macros

Built cells are counted after placement, with repair buffers and without taps. After synthesis the
lane has 9,312 cells and the top 20,749 of its own, of which the tracker takes about 15,600, because
the tracker needs 34 multipliers for its arithmetic. The floorplan is derived from the
synthesized areas (see `Floorplan and clocking`_).

Library cells appear only inside wrappers and in the framer's SRAM blocks. Each of the 16 SRAMs is a
generate block of ``svr_framer`` (``u_sram0`` to ``u_sram15``) that holds the macro
``fakeregfile_64x64`` as ``u_macro``, a tie cell ``u_tie_high`` and the clock gates ``u_write_gate``
and ``u_read_gate``, so the cells keep the names they had in release 1.4. The wrappers are
``svr_sram_128x64`` (a ``fakeregfile_128x64`` with its two clock gates and a tie cell for each mask
bit, used only in `Derivative RF128`_), ``svr_clock_gate`` (ICGx1_ASAP7_75t_R), ``svr_clock_mux``
(AO22x2_ASAP7_75t_R with an inverter on the select, because the kit has no 2:1 mux cell),
``svr_clock_buffer`` (BUFx4_ASAP7_75t_R, driving ``blk_clk``), ``svr_sync`` (two flops),
``svr_reset_sync`` (two non-scan flops) and ``svr_revision`` (one tie cell a bit). Other cell
instances inside wrappers are named ``u_cell``, ``u_select``, ``u_stage1`` and ``u_stage2``.

The sizing parameter is ``COEF_WIDTH`` (W below). It is set once in package ``svr_pkg`` to 14 and is
never overridden at instantiation. Every unit must work for W from 10 to 14. After synthesis the
widths 10 to 14 give 6,900 to 9,200 cells per lane. The lane holds every unit of its function and
still synthesizes to about 9,300 cells at the widest accepted coefficient, so the planned sizes are
the synthesized ones (9,300 a lane, 20,800 at the top) rather than the 24,000 and 18,000 first
estimated. The lane's cell limit of sign-off is 18,000, twice its synthesized count.


Formats
=======

All signed values are two's complement.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Format
   * - sample (32 bits)
     - S0 in [7:0] unsigned, S1 in [15:8], S2 in [23:16] and S3 in [31:24] signed
   * - lane ``stokes_data[127:0]``
     - sample s (0 to 3) in [32s+31:32s]
   * - top ``stokes_data[511:0]``
     - lane k takes [128k+127:128k] and ``stokes_valid[k]``. Sample s of lane k is sample 4k+s of
       the cycle.
   * - field (16 bits)
     - I in [7:0], Q in [15:8], both signed
   * - lane ``field_data[63:0]``
     - field of the lane's sample s in [16s+15:16s]
   * - coefficient (W bits)
     - signed, real value c / 2^(W-2), so the range is -2.0 to just below 2.0 and 1.0 is 4096 at
       W = 14
   * - ``coef_data[6W-1:0]``
     - coefficient i (0 to 5) in [Wi+W-1:Wi], 84 bits at W = 14. c0 to c2 form I, c3 to c5 form Q.


Lane datapath
=============

The lane datapath runs on ``clk_sample``. For samples at the lane port in port cycle c, the
registers load at these edges (edge n is a rising edge of ``clk_sample``, and a value at an input in
cycle c is captured at edge c+1).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Register
   * - c+1
     - input register at the south edge (128 bits and valid), a port register
   * - c+2
     - multiplier stage 1, products or partial products, using the coefficient register at the
       multipliers
   * - c+3
     - multiplier stage 2, sum of the three products at full precision
   * - c+4
     - round and saturate, field register at the north edge (``field_data``, ``field_valid``)

``field_valid`` after edge c+4 equals ``stokes_valid`` of port cycle c, and is 0 for cycles not
accepted because of reset (see `Lane reset`_). Fields are computed whatever the valid, which only
qualifies them.

For each sample, with >>> an arithmetic (floor) shift and sat8 a clamp to [-128, 127]::

   P_I = c0*S1 + c1*S2 + c2*S3          P_Q = c3*S1 + c4*S2 + c5*S3     (full precision)
   I   = sat8((P_I + 2^(W-3)) >>> (W-2))          at W = 14: sat8((P_I + 2048) >>> 12)
   Q   = sat8((P_Q + 2^(W-3)) >>> (W-2))

The lane coefficient register, a port register, loads ``coef_data`` at every sample edge (edge n
takes the port value of cycle n-1). The coefficient register at the multipliers, one copy per sample
slot, copies it at the next edge. The copies' clock is gated, and they hold exactly what a load at
every edge would give them (see `Coefficient copies`_). Samples at the port in cycle c are
multiplied with the value that the coefficient register at the multipliers holds after edge c+1.
Both lane coefficient registers reset to 0, and the tracker coefficient register resets to the unity
rows (see `Tracker`_). Port cycle 12, the first accepted after a reset, is therefore multiplied with
0, and cycles 13 onwards with the unity rows until the tracker output changes.


Stokes sums and windows
=======================

Each lane adds S0, S1, S2 and S3 over its 16 samples of a window, which is four port cycles
[4j, 4j+3] in the edge numbering of `Resets`_. Samples are added whatever their valid.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edges
     - Register
   * - 4j+1 to 4j+4
     - input register
   * - 4j+2 to 4j+5
     - four-sample sum register, one sum of each component per cycle
   * - 4j+3
     - accumulator loads
   * - 4j+4 to 4j+6
     - accumulator adds, and the window copy takes the accumulator's new value
   * - 4j+7
     - sum register on the lane quarter-rate clock (``sum_s0`` to ``sum_s3``, ``sum_full``), loaded
       from the window copy

The window copy holds at quarter edges, while the accumulator reloads there. The sum register
therefore reads a value that does not change at its own edge (see `Transfers into the divided
domains`_).

``sum_s0[11:0]`` is unsigned (0 to 4,080) and ``sum_s1`` to ``sum_s3`` are signed (-2,048 to
2,032). All four wrap modulo 2^12. ``sum_full`` is 1 when all four cycles of the window had
``stokes_valid`` = 1 and the lane's divider did not hold during the window.

A realignment that holds the lane's divider makes its window longer than four cycles. The window
then contains every sample between two lane quarter edges, is summed like any other and is marked
not full, because its sums can wrap. The tracker skips a window that is not full.


Tracker
=======

The tracker runs on the top quarter-rate clock and is bit exact. All integers are two's complement,
>>> is an arithmetic shift right (floor), and intermediate values keep full precision unless a
shift or a saturation is stated. Its state is a rotation quaternion q = (w, x, y, z), four 16-bit
signed values in Q1.14 (1.0 = 16384, reset value (16384, 0, 0, 0)), and the carrier power P, 16
bits signed (reset value 0). The tracker coefficient register resets to the unity rows (0, 2^(W-2),
0, 0, 0, 2^(W-2)), which are (0, 4096, 0, 0, 0, 4096) at W = 14. Each stage loads at the next top
quarter edge after the one before it.

The tracker registers the configuration at every quarter edge: ``TRACK_EN``, ``STEP``, ``GAIN`` and
FLOORE (stage 3), with reset values 1, 3, 16 and 64. A stage result registered at quarter
edge E uses the configuration registered at E-4 (``window_ok`` in stage 1, STEP in stage 2, GAIN
and FLOORE in stage 3). This keeps the one-period path from the sample-side configuration registers
free of stage logic. Every other tracker register resets to 0.

Stage 0, input
--------------

The tracker input register takes the four lanes' ``sum_s0`` to ``sum_s3`` and ``sum_full`` one
quarter edge after the lanes' sum registers load.

Stage 1, totals
---------------

::

   T0 = sum of the four sum_s0          14 bits unsigned
   Tn = sum of the four sum_sn          14 bits signed, n = 1, 2, 3
   window_ok = AND of the four sum_full AND TRACK_EN

Stage 2, rotation and update
----------------------------

With ab = (a * b) >>> 13 for each pair needed (that is 2ab in Q1.14), the rotation matrix of q is::

   r11 = 16384 - (yy + zz)   r12 = xy - wz             r13 = xz + wy
   r21 = xy + wz             r22 = 16384 - (xx + zz)   r23 = yz - wx
   r31 = xz - wy             r32 = yz + wx             r33 = 16384 - (xx + yy)

The mean Stokes vector is rotated and the off-axis signs taken::

   a_i = r_i1*T1 + r_i2*T2 + r_i3*T3       (i = 1, 2, 3, full precision)
   m1  = a_1 >>> 14
   s2  = sign(a_2)   s3 = sign(a_3)        (-1, 0 or +1, and 0 only for exactly 0)

The step is d(v) = v >>> k with k = 6 + STEP (``CONTROL.STEP``, 0 to 7). Each unit of STEP halves
the step. The rotation is turned against the two signs::

   w' = w - s3*d(y) + s2*d(z)
   x' = x + s3*d(z) + s2*d(y)
   y' = y + s3*d(w) - s2*d(x)
   z' = z - s2*d(w) - s3*d(x)

Repeated sign steps would let the norm of q grow, so every update is renormalized by one Newton
step towards unit length, computed from the old q::

   n = (w*w + x*x + y*y + z*z) >>> 14
   f = (49152 - n) >>> 1
   q_new = ((w'*f) >>> 14, (x'*f) >>> 14, (y'*f) >>> 14, (z'*f) >>> 14)

Each component of q_new saturates to [-32768, 32767], which is never reached in practice. The
carrier power is Pc = (T0 + m1) >>> 1, which is signed and may be negative. When ``window_ok`` is 1,
q takes q_new and P takes Pc. Otherwise both hold. The recurrence from q through the rotated mean,
the signs and the step back to q closes within one quarter cycle (4 ns).

Stage 3, coefficients
---------------------

Stage 3 loads the tracker coefficient register from the q and P registers. Rows 2 and 3 of R(q) are
formed by the formulas above. The carrier power gets a floor before the inverse square root, to
avoid dividing the fields by a tiny or negative power after a poor window::

   FLOORE = max(FLOOR, 16)                 (FLOOR.FLOOR)
   p      = max(P, FLOORE)

Because renormalization keeps the norm of q near 1, Pc stays below 15,300, so p fits 15 bits.

The inverse square root uses a table of 240 entries for m = 16 to 255, ISQ[m] = isqrt(floor(2^34 /
m)), where isqrt is the integer square root rounded down. The entries run from 32,768 (m = 16) down
to 8,208 (m = 255), and ISQ[64] = 16,384::

   e   = 0 if p < 256, else the smallest e with (p >> 2e) < 256
   m   = p >> 2e                           (16 to 255)
   isq = ISQ[m] >> e                       (Q2.14 of 8/sqrt(p))
   h   = isq * GAIN                        (GAIN.GAIN, real gain GAIN/16)
   c_j = sat_W((r * h + 2^(33-W)) >>> (34-W))     at W = 14: sat_W((r * h + 2^19) >>> 20)

for r = r21, r22, r23, r31, r32, r33 giving c0 to c5. sat_W clamps to [-2^(W-1), 2^(W-1)-1]. From q
and P at their reset values and the configuration at its reset values, stage 3 computes the unity
rows (0, 2^(W-2), 0, 0, 0, 2^(W-2)), for which I = S2 and Q = S3. The tracker coefficient register
drives ``coef_data`` of all four lanes and holds each value for one quarter cycle.


Rotation loop latency
=====================

The loop is counted from the port. It starts when the window's first samples are at the lane input
port (port cycle 0 of the window) and ends at the edge at which the updated coefficient enters the
coefficient register at that lane's multipliers. For window j, add 4j to every edge.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Edge
     - Clock
     - Step
   * - 1
     - lane sample
     - window's first samples in the input register
   * - 4
     - lane sample
     - window's last samples in the input register
   * - 5
     - lane sample
     - their four-sample sum
   * - 6
     - lane sample
     - window total complete in the accumulator
   * - 7
     - lane quarter
     - lane sum register
   * - 11
     - top quarter
     - tracker input register (stage 0)
   * - 15
     - top quarter
     - totals and ``window_ok`` (stage 1)
   * - 19
     - top quarter
     - rotation, signs, step, q and P (stage 2)
   * - 23
     - top quarter
     - scaled rows, tracker coefficient register (stage 3)
   * - 24
     - lane sample
     - lane coefficient register, one sample period across the hierarchy
   * - 25
     - lane sample
     - coefficient register at the multipliers

The loop latency is 25 sample cycles against the specification's limit of 28. Samples at the port
in cycle 24 of the window are the first to use the new coefficients. The loop gain is set for this
latency, so no stage may be added or removed. The window phase puts the lane quarter edge one
sample cycle after the window total is complete. The table holds for every window that no
realignment holds.


Framer
======

Writing
-------

The framer input register takes every lane's ``field_data`` and ``field_valid`` at every sample edge
(edge c+5 for port cycle c), and the SRAMs are written at the following edge. The write counter t is
0 in the first framer-input cycle after the datapath reset in which all four ``field_valid`` are 1.
From then on t counts every cycle, valid or not, until the next datapath reset. Nothing is written
before t starts. If t starts with port cycle c0, the words of cycle t are written at edge c0+t+6, so
with all lanes valid from port cycle 12 they are written at edge t+18.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Rule
   * - word
     - w = 4t + k, the four fields of lane k in cycle t (samples 4w to 4w+3)
   * - SRAM
     - w mod 16 = 4(t mod 4) + k
   * - address
     - (w >> 4) mod 64 = (t >> 2) mod 64

Lane k therefore writes only SRAMs k, k+4, k+8 and k+12, one of them per cycle, and all four lanes
write the same address in a cycle. No write-data multiplexer is needed.

Blocks and beats
----------------

Block b holds samples 192b to 192b+255, which are words 48b to 48b+63, written in cycles t = 12b to
12b+15. Beat j (0 to 3) reads address (3b+j) mod 64 from all 16 SRAMs. SRAM i gives samples
192b+64j+4i to 192b+64j+4i+3, so ``blk_data[64i+63:64i]`` is SRAM i's read data and
``blk_data[16n+15:16n]`` is the field of sample 192b+64j+n. Beat 3 of block b and beat 0 of block
b+1 read the same address, which is the overlap of 64 samples.

A block is valid when all four ``field_valid`` were 1 in each of its 16 cycles. An invalid block is
still read and sent, with ``blk_valid`` and ``blk_start`` at 0 on all its beats.

Reading
-------

The reader runs on the half-rate clock. The write side counts the blocks whose last word has been
written, and the reader compares a copy of that count with the number of blocks it has started. The
copy loads only at sample edges that are not half-rate edges (see `Transfers into the divided
domains`_). The reader starts a block at the first half-rate edge at which a block is ready and the
reader is idle, which leaves at least one idle half-rate cycle on ``blk_data`` between blocks.

Let E be the sample edge that writes block b's last word (SRAMs 12 to 15 at address (3b+3) mod 64).
Counted in half-rate edges strictly after E:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Half edge
     - Step
   * - 1st
     - reader starts block b at address 3b mod 64
   * - 2nd
     - SRAMs read beat 0
   * - 3rd
     - beat 0 on ``blk_data`` with ``blk_start`` and ``blk_valid``

Beats 1 to 3 follow on the next three half-rate edges. The lag from E to beat 0 is therefore three
half-rate edges, which is 5 sample cycles when E is not a half-rate edge and 6 when it is. After a
datapath reset the half-rate edges are the odd edges, and with t starting at port cycle c0 the last
word of block b is written at E = c0+12b+21. With all lanes valid from port cycle 12, E = 12b+33 is
a half-rate edge and beat 0 is on ``blk_data`` after edge 12b+39. Block 0 holds port cycles 12 to 27
and its ``blk_start`` is high in port cycle 39.

Blocks are ready every 12 sample cycles, which is the reader's rate of one block per 6 half-rate
cycles, so in steady state two idle half-rate cycles follow each block. ``blk_valid`` is 1 on the
four beats of a valid block and ``blk_start`` on its beat 0. Outside beats both are 0 and
``blk_data`` has no meaning (see `Resets`_).

A realignment that holds the half-rate divider lengthens one half-rate cycle by one sample cycle and
moves the half-rate edges by one sample cycle against the writes. When E changes from a half-rate
edge to another edge, the next block is ready one half-rate cycle early and the reader leaves a
single idle cycle before it, once. The lag stays at three half-rate edges and no block is lost or
repeated. A minimum of two idle cycles would make the reader exactly as fast as the writer, so every
such realignment would add one sample cycle of lag until the next datapath reset.

Address 3b, the first of block b, is written again in cycle t = 12b+256, 241 sample cycles after the
block's last word and long after its last beat is read. A read and a write therefore never meet on
one address.


Memories and clock gating
=========================

The 16 macros are ``fakeregfile_64x64`` (8.36 x 28 um, pins on M4 along one long edge), each in its
block of ``svr_framer`` (``u_framer.u_sram0`` to ``u_framer.u_sram15``).

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Pin
     - Dir
     - Use
   * - ``wclk``
     - in
     - ``clk_sample`` through a clock gate, enabled in the SRAM's write cycle (one in four, only
       while t runs)
   * - ``wen_in``, ``waddr_in[5:0]``, ``wdata_in[63:0]``
     - in
     - write on the rising edge of ``wclk`` when ``wen_in`` is 1
   * - ``wmask_in[63:0]``
     - in
     - tied high by one tie cell per macro
   * - ``rclk``
     - in
     - half-rate clock through a clock gate, enabled for the four read beats of each block
   * - ``ren_in``, ``raddr_in[5:0]``
     - in
     - read on the rising edge of ``rclk`` when ``ren_in`` is 1
   * - ``rdata_out[63:0]``
     - out
     - registered inside the macro, valid 218 ps after the ``rclk`` edge and held until the next
       enabled ``rclk`` edge

A write stores ``(wdata & wmask) | (mem & ~wmask)`` at ``waddr_in``. The macro's Liberty charges
1.345 pJ on every edge of ``wclk`` and ``rclk``, rising and falling. Free-running at 1 GHz and 500
MHz, the two clock pins would draw 4.0 mW per macro. Gated, a macro draws about 2.1 mW with data and
leakage, close to the 2 mW per SRAM that the IR-drop analysis takes. The clock gates are
``svr_clock_gate`` instances whose test enable lets the shift clock pass in test mode.

The kit's simulation model of the macro has the wrong ports, so the testbench uses the project's
own model under the macro's name. The macro has a typical timing view only. Timing through it
carries a 10% derate, and every figure that rests on it is an estimate.

Coefficient copies
------------------

Each lane gates the clock of its four coefficient copies in ``svr_lane_rotate``, 336 flops that hold
their value in at least three cycles of four, because the tracker sends new coefficients at most
once in each quarter-rate cycle. Each copy has its own gate ``u_rotate.g_sample[s].u_coef_gate``,
placed beside its multipliers, with ``scan_en`` as the test enable. The lane coefficient register,
a port register, is not gated. One enable drives the four gates::

   enable = (lane coefficient register != copy of sample 0) | !rst_datapath_n

A copy holds the coefficient register's value of the previous edge, or 0 after the fan-out reset,
which clears the coefficient register one edge earlier. The compare is therefore 1 exactly when the
coefficient register changed at the last edge. It reads registers only, because the lane's share of
the coefficient broadcast is 0.25 ns, pin to register (see `Boundary budgets`_). The four copies
load together and reset together, so they are equal from the first datapath reset on, and the copy
of sample 0 stands for all four. A compare for each copy would add three 84-bit comparators and
change no load.

The reset term changes nothing while the fan-out reset follows the port reset by one edge, as it
always does in ``svr_lane_clocks``. It is kept so that the copies' reset does not rest on that order,
and so that the enable is known in the first reset after power-up, while the copies are still
unknown.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Edge
     - Clock of the copies
   * - n+1, where the coefficient register changed at edge n
     - rises
   * - n+1, where the fan-out reset is asserted after edge n (edge d+3 for ``rst_n`` low in port
       cycle d)
     - rises
   * - an edge with ``scan_en`` = 1
     - rises
   * - any other edge
     - stays low

With the lane out of reset, a change of ``coef_data`` between port cycles c-1 and c clocks the
copies at edge c+2 alone. After a reset the coefficient register and the copies are 0, so a first
word that is not 0 clocks them once. An assertion in ``svr_lane_rotate`` checks at every edge with
``scan_en`` low that each copy holds what a copy loaded at every edge would hold.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 42 12 30

   * - Clock
     - Source
     - Period
     - Relation
   * - ``clk_sample``
     - port ``clk_sample``
     - 1.000 ns
     - reference
   * - ``clk_half``
     - /2 in ``svr_clocks``
     - 2.000 ns
     - synchronous
   * - ``clk_quarter``
     - /4 in ``svr_clocks``, and /4 in each lane's ``svr_lane_clocks``
     - 4.000 ns
     - synchronous
   * - ``clk_half_out``
     - generated on output port ``blk_clk`` from ``clk_half``
     - 2.000 ns
     - forwarded
   * - ``clk_fabric``
     - port ``clk_fabric``
     - 2.500 ns
     - asynchronous to all others
   * - ``clk_scan``
     - port ``clk_scan`` at the top, the lane's ``clk_sample`` port in the lane
     - 10.000 ns
     - shift mode only

The periods are those of the 1.0 GHz grade. The 1.2 GHz grade's are given in `Speed grade 1G2`_.

Setup uncertainty is 3% of the capture clock's period on a path within one clock, and 3% of the
sample period on a path between clocks of different ratios. ``clk_half_out`` counts as
``clk_half``, and the lanes' quarter-rate clocks are in phase with the top's, so a path from a
lane's to the top's counts as within ``clk_quarter``. Hold uncertainty is 8 ps on every clock.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Path
     - 1.0 GHz, ps
     - 1.2 GHz, ps
   * - within ``clk_sample``, and between clocks of different ratios
     - 30
     - 25
   * - within ``clk_half``, and ``clk_half`` to ``clk_half_out``
     - 60
     - 50
   * - within ``clk_quarter``, and lane to top quarter-rate clock
     - 120
     - 100
   * - within ``clk_fabric``
     - 75
     - 75
   * - within ``clk_scan``
     - 300
     - 300

Both levels have two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are
1, and every clock root is switched to ``clk_scan`` by ``svr_clock_mux``, bypassing the dividers.
The top has four such muxes (sample, half-rate, quarter-rate and fabric roots). The lanes' clock
port is driven by the top's muxed sample clock, so it carries ``clk_scan`` in shift mode, and each
lane's quarter-rate root selects that port in test mode. ``blk_clk`` is the half-rate root after its
mux, through an output buffer.

Dividers
--------

There are six dividers: the top's /2 (``clk_half``) and /4 (``clk_quarter``), and one /4 in each
lane. Each is a counter of scan flops with synchronous control, clocked by ``clk_sample``. Its clock
is the counter's MSB through a cell, and the generated clock is defined on that cell's output, never
on the register.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 20 30 16

   * - Divider
     - Count
     - Clock
     - Rising edge
     - Divider reset
     - v0
   * - /4
     - 0 to 3
     - count[1]
     - count 1 to 2
     - count forced to 3 (clock high)
     - 0
   * - /2
     - 0, 1
     - count
     - count 0 to 1
     - count forced to 0 (clock low)
     - 1

If edge r is the first edge at which a divider sees its reset low, its count after edge r+i is
(v0 + i) mod D, where D is 4 or 2. The half-rate clock then rises at r, r+2, r+4 and so on, and the
quarter-rate clock at r+2, r+6 and so on. Every quarter edge is also a half edge.

Forcing a /4 to 3 can shorten one quarter cycle at reset entry (count 3, then 0, then forced to 3).
The short cycle ends at edge a+14 of the entry (see `Resets`_). Every quarter-rate register at both
levels has taken its reset value by edge a+9, and its reset input has been steady since a+5, so the
short cycle only reloads reset values. The half-rate clock is never shortened.

Realignment
-----------

A realignment is a pulse on ``phase_align`` that is high for one cycle and seen by the divider's
control before edge n+1. The divider must end in the phase it would have if a divider reset had been
released at edge n+1 (count (v0 + i) mod D after edge n+1+i), and it gets there by holding instead
of forcing. With c its count before edge n+1, it holds the count for h = (c + 1 - v0) mod D edges
(n+1 to n+h) and counts again from edge n+h+1. A divider already in phase has h = 0. Holding
lengthens a divided cycle by up to three sample cycles (/4) or one (/2) and never shortens one, so
no path in a divided domain loses time.

``phase_align`` high for two or more consecutive cycles at the divider is a divider reset, and a
single high cycle is a realignment. The first cycle of a divider reset is therefore handled as a
realignment, which is harmless. The top's two dividers and the four lane dividers see the pulse at
the same depth (two registers), so all six realign to the same phase.

The register bank sends the pulse at the first sample edge at which it sees the request, whatever
the divider phase (see `Register bank`_), and the dividers act on it three edges later. The /4 count
before that edge can be 0, 1, 2 or 3, so a realignment written over AHB holds dividers that already
agree with one another for 1, 2, 3 or 0 cycles. A divider that is out of phase takes its hold from
its own count.

Phase check
-----------

Each lane drives ``quarter_phase``, a register loaded with (next count == 3), so it is 1 in exactly
the cycles in which the lane's /4 count is 3. The top registers it and compares it with its own /4
phase delayed to the same depth. The comparison is blanked while the source of ``phase_align``
(divider-reset request or realignment pulse) is high and for 8 sample cycles after it falls.
Outside that, a difference sets ``STATUS.PHASE_MISMATCH``. The bit stays set until a realignment or
a datapath reset clears it.

Crossings
---------

``clk_fabric`` is asynchronous to the sample clock and its divided clocks. Only these signals cross:

* ``rst_sample_n`` into ``svr_reset_sync``, synchronized on both edges by two flops without
  asynchronous clear, which are the only non-scan flops of the design
* the configuration transfer (holding register, ``req`` and ``ack``) described in `Register bank`_
* ``PHASE_MISMATCH`` and the datapath reset state (``STATUS.DP_RESET``) into the fabric domain as
  levels through ``svr_sync``

No path from ``clk_fabric`` reaches a half-rate or quarter-rate register directly. The
specification bounds every crossing and asynchronous input to 2.5 ns, one fabric period. The
constraints bound each to one period of the capturing clock: 1.0 ns into the sample domain
(``rst_sample_n`` included) and 2.5 ns into the fabric domain.

The 2.5 ns bound is enough for the configuration payload because the holding register is loaded one
fabric cycle before ``req`` rises. With the load at fabric edge f, ``req`` leaves at f + 2.5 ns and
cannot reach the first synchronizer flop earlier. The first flop takes it at a sample edge s no
earlier than f + 2.5 ns and the second at s + 1 ns. The realignment pulse takes its bit of the
payload at s + 2 ns, and the configuration registers capture the rest at s + 2 ns, or at s + 3 ns
when s + 2 ns is a quarter edge. That is at least 4.5 ns after the load. The payload has settled by
f + 2.5 ns, which leaves 2.0 ns for setup and skew. The holding register does not change again until
the handshake is idle.

Transfers into the divided domains
----------------------------------

In RTL simulation a divided clock rises after the sample-domain registers of the same edge have
updated, because it is generated from a register. A half-rate or quarter-rate register that reads a
sample-domain register changing at its own edge would take the new value in simulation and the old
one in silicon. Every such source therefore loads only at sample edges that are not edges of the
reading clock, and keeps its value across those edges.

.. list-table::
   :header-rows: 1
   :widths: 36 36 28

   * - Sample-domain register
     - Read by
     - Holds at
   * - window copy of the accumulator (``svr_lane_sums``)
     - lane sum register
     - lane quarter edges
   * - half-rate datapath reset (``u_clocks.half_rst_n``)
     - framer reader and output registers
     - half-rate edges
   * - quarter-rate datapath reset (``u_clocks.quarter_rst_n``)
     - tracker
     - quarter edges
   * - published block count (``u_framer.blocks_published``)
     - framer reader
     - half-rate edges
   * - sample-side configuration (``u_regbank``)
     - tracker configuration registers
     - quarter edges

A change that would fall on such an edge is taken one sample cycle later.
Synthesis cannot see these conditions and still reports the divider registers as clocking registers
that read same-edge values. Quarter-to-quarter paths (lane sums to the tracker) and paths from a
divided clock into the sample domain (coefficients to the lanes) need no rule.

In derivative RF128 the framer's output registers read two more sources of the sample domain (see
`Reads of a beat`_).

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Source
     - Read by
     - Why simulation and silicon agree
   * - staging register (``u_framer.g_rf128.staging``)
     - framer output registers
     - loads only at the sample edge after a half-rate edge and holds at half-rate edges
   * - read data of the eight macros (``rdata_out``)
     - framer output registers
     - changes 218 ps after the clock edge, in the project's model of the macro as in its Liberty

The macros read at half-rate edges H2 to H5 of every block (see `Read schedule`_), and at H3 to H5
the output register takes the previous beat's second read at the same edge, so the read data cannot
hold there. In silicon the register takes the old data, which the macro keeps for its 218 ps
of clock-to-output. The project's model gives ``rdata_out`` the same delay, so the simulated RTL
takes the old data too. Hold at the output register is checked at both corners in sign-off and in
flat timing.


Register bank
=============

``svr_regbank`` is an AHB-Lite slave with zero wait states on ``clk_fabric``. Fields, access, reset
values and bus behaviour are given in *Opaleye-SVR interface*.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Address
     - Register
     - Contents
   * - 0x000
     - ``ID``
     - design identifier
   * - 0x004
     - ``CONTROL``
     - tracking enable and step size
   * - 0x008
     - ``GAIN``
     - gain applied to the coefficients
   * - 0x00C
     - ``FLOOR``
     - carrier-power floor
   * - 0x010
     - ``COMMAND``
     - realignment request
   * - 0x014
     - ``STATUS``
     - transfer busy, command refused, phase mismatch, datapath in reset, and with eco2 datapath
       reset seen

A write to ``CONTROL``, ``GAIN`` or ``FLOOR``, or a write of 1 to ``COMMAND.REALIGN``, makes a
configuration transfer pending and sets ``BUSY``. A transfer proceeds as follows.

#. When the handshake is idle (``req`` = 0, synchronized ``ack`` = 0 and ``DP_RESET`` = 0), the
   fabric side loads the holding register with {REALIGN pending, TRACK_EN, STEP, GAIN, FLOOR}. The
   holding register has no reset and is frozen while the handshake is busy.
#. One fabric cycle later it raises ``req``.
#. The sample side synchronizes ``req`` (two flops). At the first sample edge at which it sees
   ``req`` with ``ack`` = 0, it sends the realignment pulse if REALIGN was set. At the first such
   edge that is not a quarter edge, which is the same edge or the next, it captures the holding
   register into its configuration registers and raises ``ack``.
#. The fabric side synchronizes ``ack`` (two flops), drops ``req`` and clears ``BUSY`` for that
   transfer.
#. The sample side drops ``ack`` when it sees ``req`` low.

Writes during a transfer update the fabric registers and make a new transfer pending, which is sent
after the current one with the newest values. REALIGN requests merge while pending. The tracker
registers the sample-side configuration at its quarter edges (see `Tracker`_). Because the capture
never falls on a quarter edge, simulation and silicon agree on the quarter edge at which a new value
is first registered.

The sample-side configuration registers reset to the register reset values on a datapath reset. The
fabric side sees ``DP_RESET``, drops ``req`` and holds a configuration transfer pending until the
datapath has left reset, so the datapath takes the fabric values again without a realignment. A
REALIGN that is pending or in flight when the fabric side sees ``DP_RESET``, or that is written
while it is set, is dropped and sets ``STATUS.REFUSED``. In flight means loaded into the holding
register and not yet acknowledged, so ``REFUSED`` can be set for a realignment whose pulse left just
before the reset. An acknowledge that the fabric side sees in the same cycle as ``DP_RESET`` does not
end the flight, so that REALIGN sets ``REFUSED``.

A dropped REALIGN must never be replayed. The fabric side sees ``DP_RESET`` two to three fabric
cycles late and drops ``req`` one cycle after that, so ``req`` can still be high when the sample
side leaves a short datapath reset. After a datapath reset the sample side therefore takes a request
only once it has seen ``req`` low. Both ends of the handshake are then idle, because ``ack`` is
reset and ``req`` is dropped.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Reset
     - Kind
     - Resets
   * - ``rst_sample_n``
     - asynchronous at the pin, sampled by the two flops of ``svr_reset_sync``, which have no
       asynchronous clear, so the reset asserts and releases on sample edges
     - the datapath: the sample, half-rate and quarter-rate registers at both levels, and the six
       dividers through their own divider reset. Without reset are the framer's data registers (its
       input register, the valid flag stored with each block, the output register of ``blk_data``,
       which at a datapath reset may load the beat that the reset cut, and in derivative RF128 the
       staging register, the copy of the reader's row and the second-read flag), the sequencer
       below with eco3's block output enable, and the stages that carry the reset, the phase pulse
       and the phase check.
   * - ``ahb_hresetn``
     - synchronous to ``clk_fabric``, used without a synchronizer
     - the fabric registers: register bank and fabric side of the handshake

A sequencer in ``svr_clocks`` turns the synchronized reset into a held reset, a datapath-reset
request and a divider-reset request. The held reset is the synchronized reset extended to at least
12 cycles from its last assertion, so every pulse that the synchronizer samples low gives the same
complete entry and release as a reset of 12 cycles (see `Short pulses`_). At entry the datapath
request follows the held reset at once, and the divider request rises only after nine consecutive
cycles of it, so every divided domain takes its reset on a running clock. The first reset after
power-up is the exception: there the divider request can rise in the first cycles (see `Short
pulses`_). At release the divider request falls first and the datapath request 8 cycles later.

Datapath registers use synchronous reset, because the ASAP7 scan flop has no asynchronous reset. The
lanes take their resets already synchronous to the sample clock on ports ``rst_n`` and
``phase_align``, each from its own output register in ``svr_clocks``. The top's own resets pass the
same two registers: a first stage and a second stage that drives the top's sample-domain registers
(``sample_rst_n``) and its half-rate and quarter-rate registers (``half_rst_n``, ``quarter_rst_n``).

Lane reset
----------

Each of ``rst_n`` and ``phase_align`` ends on one register at the lane pin. The ``rst_n`` pin
register resets the port registers, which are the input register and the lane coefficient register,
and loads a fan-out register that resets every other lane register one edge later. A later stage
thus leaves reset on the edge that brings its first data, and at the ports the lane behaves as if
all its registers left reset with the port registers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``rst_n`` at the lane port
     - Effect
   * - low in port cycle d
     - port registers take their reset value at edge d+2, the other registers at d+3. The last field
       to leave is that of port cycle d-2, after edge d+2, and port cycles d-1 and d are dropped.
   * - high in port cycle d
     - port registers leave reset at edge d+2, the other registers at d+3. Port cycle d+1 is the
       first accepted.

Release
-------

Edge 0 is the first ``clk_sample`` edge at which the first flop of ``svr_reset_sync`` samples
``rst_sample_n`` high, or edge a+12 of the last assertion (see `Entry`_) if that is later. For a
reset of 12 cycles or more, edge 0 is thus the first high sample. For a shorter pulse it is the end
of the extension.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - After edge
     - Event
   * - 0
     - synchronizer stage 1 high, or the last cycle of the extension
   * - 1
     - synchronizer stage 2 high and the extension ended, held reset released
   * - 2
     - sequencer divider-reset request low
   * - 3
     - top output register ``phase_align`` low, top divider-reset stage 1 low
   * - 4
     - lane pin registers of ``phase_align`` low, top divider-reset stage 2 low
   * - 5
     - first divider count edge (r = 5): /4 count 0, /2 count 1, first rise of ``clk_half``; with
       eco3 the block output enable rises, so the receiver takes ``blk_valid`` = ``blk_start`` = 0
       at this rise of ``blk_clk``
   * - 7
     - first rise of ``clk_quarter``
   * - 10
     - sequencer datapath-reset request low, 8 cycles after the divider request
   * - 11
     - top output register ``rst_n`` high, top datapath-reset stage 1 high
   * - 12
     - lane pin registers of ``rst_n`` high, top datapath-reset stage 2 high
   * - 13
     - top sample-domain registers, top half-rate registers and lane port registers take their first
       non-reset value, lane fan-out registers high
   * - 14
     - the lanes' other sample-domain registers leave reset
   * - 15
     - top quarter-rate registers take their first non-reset value

The first accepted port cycle is 12 (captured at edge 13). Half edges 5, 7, 9 and 11 and quarter
edges 7 and 11 fall inside the datapath reset, so every divided-domain register is reset before the
datapath leaves reset. The first full window is port cycles 12 to 15 (j = 3).

Entry
-----

Edge a is the first edge at which synchronizer stage 1 samples ``rst_sample_n`` low after a high
sample. The table holds for every such assertion that follows an idle datapath or the release
sequence (edges 1 to 15 of `Release`_) of an earlier reset.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - After edge
     - Event
   * - a
     - synchronizer stage 1 low
   * - a+1
     - synchronizer stage 2 low, synchronized reset and held reset asserted
   * - a+2
     - sequencer datapath-reset request high, extension loaded
   * - a+3
     - top output registers ``rst_n`` low, top datapath-reset stage 1 low
   * - a+4
     - lane pin registers of ``rst_n`` low, top datapath-reset stage 2 low (the half-rate or
       quarter-rate one at a+5 if a+4 is an edge of its clock)
   * - a+5
     - top sample-domain registers and lane port registers take their reset value, lane fan-out
       registers low
   * - a+5 or a+6
     - top half-rate registers take their reset value at the first half edge, ``blk_valid`` and
       ``blk_start`` 0
   * - a+6
     - the lanes' other sample-domain registers take their reset value
   * - a+5 to a+9
     - quarter-rate registers take their reset value at their first quarter edge, from a+5 to a+8 at
       the top and by a+9 in the lanes
   * - a+10
     - sequencer divider-reset request high
   * - a+11
     - top output registers ``phase_align`` high, top divider-reset stage 1 high
   * - a+12
     - lane pin registers of ``phase_align`` high, top divider-reset stage 2 high
   * - a+13
     - dividers handle the first cycle of ``phase_align`` as a realignment and hold
   * - a+14
     - dividers forced (/4 count 3, /2 count 0), ``blk_clk`` low; with eco3 the block output enable
       falls

While the held reset is asserted, ``rst_n`` is low from a+3 and ``phase_align`` is high from a+11.
The held reset lasts to edge a+12 at least, so ``phase_align`` is high for at least four cycles
(a+11 to a+14 at the top's output register).

A realignment pulse that the sample side generated before its own reset at a+5 can still reach the
dividers during the entry. It holds them as in `Realignment`_, which moves the divider edges of the
table by up to three cycles. The dividers stay in phase, and every divided-domain register still
takes its reset. No pulse is generated during the release sequence, because the sample side of the
handshake is in reset until edge 13. Every half-rate and quarter-rate register therefore takes its reset while the dividers still
run, in every reset but the first after power-up. The last rise of ``blk_clk`` is at edge a+12 or a+13. The receiver takes at least three beats
with ``blk_valid`` = ``blk_start`` = 0 before ``blk_clk`` stops, the first at a+7 or a+8, so a block
in progress at entry may end after fewer than four beats.

Short pulses
------------

The held reset follows the synchronized reset, and an extension register holds it asserted for 12
cycles from each assertion. Edge a+2 loads an 11-bit shift register with ones, and it shifts in a 0
at every later edge, so its last bit holds the reset through edge a+12. The register loads whenever
stage 2 is low after a high cycle, which is every new assertion.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - ``rst_sample_n``
     - Result
   * - low between two edges, never sampled low by stage 1
     - no effect
   * - low at one or more edges of stage 1, for any length
     - a complete datapath reset: `Entry`_ from the first low sample a, then `Release`_ with edge 0
       at a+12 or at the first high sample, whichever is later
   * - rising or falling within the setup or hold window of stage 1
     - stage 1 resolves within the cycle, so the pulse either has no effect or gives a complete
       datapath reset, and the edge's sample counts as low or as high
   * - a new assertion b during the extension (a+2 to a+12)
     - the extension restarts, so edge 0 is at b+12 at the earliest. The datapath and the dividers
       stay in reset.
   * - a new assertion b during the release sequence (edges 1 to 15)
     - `Entry`_ starts again with a = b. The divider history starts again from zero, so the divider
       request rises at b+10 as for a first assertion. For b from 1 to 8 the datapath request never
       falls. For b from 9 to 15 the datapath leaves reset for b-8 cycles before it enters again.

``reset_released_previous`` is the synchronized reset one edge earlier (stage 2's output delayed by
one flop). It, the extension, the divider history and the release counter have no reset and power up
unknown. The first reset after power-up must therefore hold ``rst_sample_n`` low for at least 12
sample edges with ``clk_sample`` running, counted from the first edge, like the minimum reset of
release 1.0. That fills the history with ones, raises the divider request, clears the release
counter and shifts the unknown state out of the extension, since the shift register takes a 0 at
every edge that does not load it. A shorter first pulse may find stage 2 already low and not load
the extension.

The history clears only at an edge at which the held reset is low, and ``rst_sample_n`` is low from
power-up, so ones that the history powers up with stay and can raise the divider request in the
first cycles of that reset. The dividers can then stop before a divided domain has had an edge in
reset, and from a power-up state in which the sequencer already holds them forced they do not run
at all before the release. No sequencer can tell those states from a stop after the entry above.
Every divided-domain register then takes its reset in the release, at half edges 5, 7, 9 and 11 and
quarter edges 7 and 11, so the datapath leaves reset as after any other reset. The framer's output
registers, however, hold their power-up values until edge 5, at which the receiver takes them. With
eco3 the receiver takes 0 there instead (see `Block output enable`_). The tops without eco3, release
1.0's sequencer included, let the receiver take the power-up values of both at edge 5.

In release 1.0 there is no extension, and the held reset is the synchronized reset itself.
``rst_sample_n`` must then be low for at least 12 sample cycles, and pulses of 1 to 3 cycles can
leave the framer, the configuration handshake or the dividers in a wrong state (see
`Verification`_). The divider request of release 1.0 compares the synchronized reset with its value
eight cycles earlier, so an assertion less than eight cycles after a release raises it at a+2.

Minimum lengths
---------------

After the first reset from power-up, ``rst_sample_n`` has no minimum length. Every pulse that stage 1
samples low gives a held reset of at least 12 cycles, so the divider-reset request rises after nine
of them and ``phase_align`` is high at the dividers for at least four cycles: one handled as a
realignment and three that force the counts. At release the datapath reset outlasts the divider reset by 8 sample cycles, which gives the
quarter-rate registers two edges and the half-rate registers four in reset. The top's datapath
reset (``sample_rst_n``, the source of ``DP_RESET``) is low for at least 20 sample cycles (a+4 to
a+23), eight fabric cycles, so the fabric side sees ``DP_RESET``.

Every fabric cycle in which the fabric side sees ``DP_RESET`` makes the configuration resend pending
again and clears a transfer in progress, so the resend follows the last release that it sees. A
datapath that leaves reset for a few cycles between two assertions (a new assertion at release edge
9 to 15) can show ``DP_RESET`` = 0 to the fabric side for up to three fabric cycles. A resend
started then is cleared by the next assertion and started again after the final release. The
resend never carries REALIGN, so it never sets ``REFUSED``.

``ahb_hresetn`` must be low for at least 4 fabric cycles (10 ns). The fabric registers need one
edge. ``req`` falls on the first edge of the reset. Under the 2.5 ns crossing bound the sample side
sees it low within two sample cycles and drops ``ack`` one cycle later, so it has finished any
capture of the holding register and is idle at most 5.5 ns after that edge. The fabric side sees
``ack`` low through its synchronizer up to three cycles later, and it starts no transfer before
that.

Each reset alone
----------------

A datapath reset alone resets the datapath and the six dividers, stops ``blk_clk`` low, and ends
any block in progress, which may have sent fewer than four beats. The framer's write counter stops
and restarts with the start rule. The SRAM contents are not cleared, but nothing is read until a new
block is written. The fabric registers keep their values and the configuration is resent after the
datapath leaves reset.

A fabric reset alone returns the register bank to its reset values and clears any pending
transfer, ``BUSY`` and ``REFUSED``. The datapath keeps running with its current configuration,
which no longer matches the registers until software writes them again. A transfer in flight either
completes with the frozen holding register or is not taken, and both leave a consistent
configuration in the datapath.

Both resets together can be asserted and released in any order. The datapath ends with the reset
configuration, or with values written after the fabric reset once the resend arrives.

While the logic behind a port is in reset, the port accepts no transfer. No sample is accepted
while the datapath is in reset, and the AHB slave ignores transfers while ``ahb_hresetn`` is low
(``hreadyout`` = 1, ``hresp`` = OKAY, ``hrdata`` = 0).


Scan and test
=============

Every functional flop except the two of ``svr_reset_sync`` is a scan flop (SDFHx1, which has QN
only). Chains hold at most 400 flops and never end on a synchronizer's first stage. A chain stays
inside one clock's tree or crosses with a lockup latch (DLLx1). Each lane has 8 chains on its own
ports, and the top has 8 chains of its own. The top's 40 scan ports carry lane k's chains on
``scan_in[8k+7:8k]`` and ``scan_out[8k+7:8k]`` and its own on bits [39:32]. Chains are stitched in
layout, so in the RTL every ``scan_out`` is 0 and ``scan_in`` is unread. A shift simulation through
every chain checks the netlists. The gates of the lane's coefficient copies are open while
``scan_en`` is 1, so the copies shift like every other flop. Four-state simulations of reset and of
the divider phase, from an unknown start, check that every control output and divided-domain
register is known after reset.
SLVT cells are at most 25% of the cells at each level.


Verification
============

Two testbenches check the design at its ports. ``svr_top_tb`` drives the top and compares every block
on ``blk_data`` with the lane arithmetic, using the coefficients that the tracker must produce or the
vectors in ``tests/cases``, and it checks the phase of ``blk_clk`` against the last reset in every
cycle. ``svr_lane_tb`` drives one lane and compares every lane output in every cycle, valid or not,
with a cycle model of the lane. Each run ends with a pass or fail line and has a watchdog. Sign-off
runs each bench in a two-state simulator, and the same runs pass in the four-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bench
     - Run
     - Checks
   * - ``svr_top_tb``
     - workload
     - blocks of a polarization signal against the vectors, 12 sample cycles between blocks
   * -
     - loop
     - rotation loop latency
   * -
     - valid
     - start rule with invalid samples, after power-up and after a datapath reset
   * -
     - resets
     - each reset alone and both together at their minimum lengths, a fabric reset in each of the
       first five fabric cycles of a transfer, and two ``GAIN`` writes back to back, each value
       seen in the fields
   * -
     - divreset
     - datapath reset entered at each /4 count
   * -
     - realign
     - realignments at every point of the quarter cycle, holds of 0 to 3 cycles
   * -
     - cmdreset
     - datapath reset in each cycle of a realignment's crossing
   * -
     - ahb
     - register access, transfers that must not be taken, ``REFUSED``, a read in the first cycle
       after a fabric reset
   * -
     - shortreset
     - pulses from half a cycle to 11 cycles at each /4 count, pulses with an edge on a sampling
       edge, a pulse in each sample cycle of a realignment's crossing and of a ``GAIN`` transfer,
       a second assertion at a+2 to a+28, pulses with a fabric reset, and random cases. After
       each, blocks match the lane arithmetic, ``blk_clk`` keeps its phase to a+13 and first
       rises at edge 5 of the release, and ``STATUS`` reads ``DP_RESET`` = 1 during the reset and
       returns to 0. A realignment caught by the reset may set ``REFUSED`` and is never
       replayed. In release 1.0 the run drives resets of 4 and 5 cycles while a realignment is
       in flight.
   * -
     - testmode
     - test mode on ``clk_scan`` at 10 ns with ``clk_sample`` and ``clk_fabric`` stopped
   * -
     - random
     - start from random register values
   * - ``svr_lane_tb``
     - workload
     - lane 0 of the top's workload vectors with the tracker's coefficients of each window. The
       lane's power is taken from this run.
   * -
     - traffic
     - resets of 1, 2, 3 and 12 cycles at chosen divider counts and realignments, in random traffic
   * -
     - divider
     - realignments at each count, divider resets and resets together with a divider reset
   * -
     - mixed
     - a random mix of the above from random register values
   * -
     - testmode
     - test mode at 10 ns

The four-state simulations start from unknown registers. The reset simulation checks that every
control output and divided-domain register is known after the minimum resets. The divider-phase
simulation follows the internal realignment pulse on the RTL. The clock-gate simulation drives one
lane and checks at every edge after the power-up reset that each coefficient copy's clock is known
and follows the table in `Coefficient copies`_, and that each copy holds what a copy loaded at every
edge would hold. It runs a constant word, a new word every fourth cycle and every cycle, each bit
changed alone, resets of 1 to 4 and 12 cycles in traffic, releases with a zero word and with the
word held before the reset, a realignment and a divider reset, and ten cycles of ``scan_en``.
``make dividers`` watches the six divider outputs at the clock mux cells, on the RTL and on the
final netlists of both levels, and fails on an unknown or out-of-phase output after the minimum
reset, after realignments written at each /4 count, after resets entered at each /4 count, and,
from release 1.1 on, after pulses of half a cycle and of 1 to 11 cycles, for which edge 0 is a+12.

The testbench and the dividers simulation of release 1.1 are the committed ones with the patch of
``eco1`` applied. Both fail on the RTL of release 1.0, which does not hold a short pulse to 12
cycles.

In test mode every clock root carries ``clk_scan``, so a register of a divided domain can read a
sample-domain register that changes at its own edge. Its simulated value then differs from
silicon, and the test-mode runs check only that each root is clocked: ``blk_clk`` follows
``clk_scan``, the register bank answers, blocks come out, every lane's quarter-rate sum register
takes the window copy at every edge, and the coefficients leave the unity rows, which needs the
tracker and the sums of all four lanes. ``scan_en`` stays 0 in these runs, because in the netlists
the stitched chains would otherwise replace the state that the runs check. Shifting is checked by
the scan simulation through every chain.

No stimulus at the top's ports reaches the following, and the benches check what they can.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Reason
   * - ``STATUS.PHASE_MISMATCH`` set
     - All six dividers take every pulse at the same depth, so they never disagree. The benches
       check that the bit stays 0.
   * - SRAM write-mask tie stuck at 1
     - The tie cell drives 1, so the circuit is unchanged.
   * - reset of one product register of one lane sample lost
     - The stale product reaches only the field of the last port cycle before the lane leaves
       reset. That cycle is never accepted, and the framer writes nothing before the first
       accepted cycle with all four lanes valid, so no block carries it. ``svr_lane_tb`` sees it at
       the lane's ports.
   * - test-mode select of the top's quarter-rate mux stuck at 0 on both pins
     - The tracker is then clocked by the /4 of ``clk_scan``, and the coefficients still leave the
       unity rows. A select stuck at 0 on the test pin alone stops the clock and is caught.
   * - reset value of ``request_cleared`` stuck at 1 (release 1.1)
     - The guard keeps the sample side from taking a request that was raised before a datapath
       reset. From release 1.1 every datapath reset lasts at least 20 sample cycles, and the
       fabric side drops ``req`` within about 12 ns of seeing ``DP_RESET``, so no stale request
       is in view at the release. The bench of release 1.0 catches it with resets of 4 and 5
       cycles.

In release 1.0 a reset shorter than 12 cycles is outside the specification, and resets shorter
than 4 cycles are not part of its sign-off runs. Its shortreset run takes a reset length from
``+short=N`` and, with ``+early``, asserts the reset up to 1.25 ns earlier against the command.
These runs fail on release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Seen in simulation
   * - ``+short=1``
     - The framer's assertion that the reader is at most one block behind the writer fails.
   * - ``+short=2``
     - ``BUSY`` stays 1 in some trials. The fabric side misses ``DP_RESET`` and keeps ``req``
       high, and the sample side, reset, waits to see ``req`` low.
   * - ``+short=2``, ``+short=3 +early``
     - When the request arrives just after the reset, the dividers realign although
       ``STATUS.REFUSED`` reports the realignment as dropped.


Floorplan and clocking
======================

Outline
-------

The die is a 2:1 rectangle with the four lanes in a row along the south edge and the top's strip
along the north edge. Its size follows from the synthesized areas at W = 14 and the utilization
targets, 58% in the lanes and 52% in the top's area outside the lane outlines. Areas count every
flop as the scan flop that replaces it, which is 0.073 um2 larger, and a growth factor covers the
taps and repair buffers that placement adds.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Derivation
   * - lane cells
     - 9,312 cells of 1,328 um2, or 1,433 um2 with 1,437 scan flops
   * - lane core
     - 1,433 x 1.03 / 0.58 = 2,545 um2
   * - lane outline
     - aspect 1.15 gives 200 rows (54.00 um) of 873 sites (47.14 um), and with 1.08 um margins
       49.30 x 56.16 um (2,769 um2)
   * - top cells
     - 20,749 cells of 2,956 um2 with scan flops, x 1.10 = 3,251 um2
   * - SRAMs
     - 16 x 8.36 x 28 = 3,745 um2
   * - top free area
     - (3,251 + 3,745) / 0.52 = 13,455 um2
   * - top core
     - 4 x 2,769 + 13,455 = 24,530 um2
   * - die
     - 2:1 with 2.16 um margins gives 406 rows (109.62 um) of 4,142 sites (223.67 um), a die of
       228.0 x 113.9 um
   * - lane channels
     - lanes centred in quarters of the core, 223.67 / 4 - 49.30 = 6.6 um

At placement the lanes are at 57.7% and the top's free area at 51.9%. Routed utilization must stay
within two points of 58% in the lanes and 52% at the top, and channels are 12 um at most. The
outline is recomputed from the synthesized areas whenever the RTL changes.

The strip above the lanes is divided as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Derivation
   * - strip
     - 109.62 - 56.16 = 53.46 um of core above the lanes
   * - register band
     - 7.56 um (28 rows) along the north core edge
   * - SRAM row
     - 28 um below the register band
   * - lower band
     - 53.46 - 7.56 - 28 = 17.90 um between the lanes and the SRAMs
   * - SRAM channel
     - 78 signal inputs of each macro (data, both addresses and both enables) pass its mask field.
       Two macros give 156 routes on M3 and M5 (48.6 tracks per um), which at half the tracks need
       6.42 um, or 6.43 um in whole sites.
   * - pair
     - 2 x 8.36 + 6.43 = 23.15 um
   * - group
     - 4 x 23.15 + 3 x 0.864 = 95.18 um, with a 0.864 um keep-out between the backs of neighbouring
       pairs
   * - centre gap
     - 223.67 - 2 x 95.18 = 33.31 um between the groups

The tracker alone has 1,855 um2 of cells and needs about 3,570 um2 at 52%. The plan's 100 x 38 um
centre does not exist in this die. Above the lower band the centre gap offers 33.3 x 35.6 um
(1,180 um2), and the lower band 223.7 x 17.9 um (4,000 um2).

Placement
---------

The SRAMs stand in two groups of four facing pairs, at the west end over lanes 0 and 1 and at the
east end over lanes 2 and 3. A pair holds two SRAMs of one lane that take the same write data,
(k, k+4) or (k+8, k+12) for lane k. In every pair the western macro is placed R180 and the eastern
one MX, so both face the channel between them, with their read-data pins at its north end and their
write-data pins mid-edge, past the tied masks. From west to east the SRAMs stand in the order 0, 4,
8, 12, 1, 5, 9, 13 and 2, 6, 10, 14, 3, 7, 11, 15. Each lane's two pairs stand above it and overhang
its outline by at most about 11 um, so the write routes of the four lanes are of similar length.

The output registers stand in the register band over the SRAM groups, where the 1,024 output flops
take about 300 um2 of 1,440 um2. The ``blk_data`` pins of SRAM i lie above that macro. The tracker
and ``svr_clocks`` are placed in the centre gap and the lower band. Lanes 0 and 3 are the farthest
from the tracker and set the sums and coefficient budgets.

Each lane has its Stokes pins on its south edge and all other pins on its north edge, on M5.
``clk_sample`` is at the centre of the north edge, with ``rst_n``, ``phase_align`` and
``quarter_phase`` within 4 um of it.

Boundary budgets
----------------

A 1 ns crossing between the top and a lane is split into a top share and a lane share that add to
at most 0.80 ns. The remaining 0.20 ns covers:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - setup uncertainty, 3% of the sample period, because each 1 ns crossing is within
       ``clk_sample`` or between ratios
     - 30
   * - skew allowed between the sample and divided clocks, and between trees
     - 100
   * - OCV, 5% late on about 370 ps of unshared launch branch and 5% early on the capture branch
     - 40
   * - margin
     - 30
   * - total
     - 200

.. list-table::
   :header-rows: 1
   :widths: 22 28 10 20 20

   * - Path
     - Launch, capture
     - Window
     - Top share
     - Lane share
   * - coefficient broadcast
     - top ``clk_quarter``, lane ``clk_sample``
     - 1.000 ns
     - 0.55 ns, register to lane pin
     - 0.25 ns, pin to register with setup
   * - fields to framer, ``quarter_phase``
     - lane ``clk_sample``, top ``clk_sample``
     - 1.000 ns
     - 0.45 ns
     - 0.30 ns, register to pin
   * - reset and phase pulse
     - top ``clk_sample``, lane ``clk_sample``
     - 1.000 ns
     - 0.50 ns
     - 0.25 ns, to one register at the pin
   * - sums to tracker
     - lane ``clk_quarter``, top ``clk_quarter``
     - 4.000 ns
     - 2.5 ns
     - 0.30 ns

The sums keep 1.2 ns of their window beyond the two shares, which covers the 120 ps of a path within
``clk_quarter``.

The lanes' Stokes inputs take the die's input budget plus 0.07 ns for the top's port buffer, which
stands in the band of rows under the lane, and its wires from the die pin to the lane pin. Where the
shift mode's hold at the fast corner needs it, the port buffer is a delay cell, and the port-to-pin
delay then reaches about 59 ps at SS (0.05 ns, the first allowance, was short by 9 ps). Flat timing
reports the worst bit of each lane against this allowance. The lanes' timing views are written from constraints without the clock port's driving
cell, which would otherwise add about 25 ps to every arc. In the top's timing with those views, the
sum outputs are related to the lane's clock pin, not to its divided clock, and any multicycle path
that this needs is backed by an assertion in ``svr_lane`` that the sums change only in the sample
cycle after a quarter edge. Flat timing across the hierarchy is the reference for all four paths.

Clock structure
---------------

The sample clock enters at the south centre and rises through the middle channel to a central point
in the strip, where ``svr_clocks`` divides it. An H-tree from that point reaches the four lane clock
pins, at the centre of each lane's north edge, over equal wire lengths. Each lane divides its own
quarter-rate clock beside its clock pin. Insertion delay from the pin is at most 600 ps for the
sample clock and 700 ps for the divided clocks. Skew is at most 100 ps within a clock, across the
five quarter-rate trees, and between the sample and divided clocks on every cross-ratio path of each
lane. The lanes' registers and the SRAM clock pins, behind their clock gates, are balanced with the
top's registers, and the SRAMs' 50 ps hold is met by delay cells on their address, data and control
nets. At every port register the clock arrives within 5% of its period of that clock's mean arrival.

The sample-to-divided skew of each lane, measured by the clock-targets check in flat timing on the
signed-off layouts (runs svr_lane-signoff-4 and svr_top-signoff-8), is given below as the range
over all paths, in ps, against the limit of 100 ps. Sample to divided paths are launched by
``clk_sample`` and captured by the lane's quarter-rate clock. Divided to sample paths are the
coefficient broadcast, launched by the top's ``clk_quarter`` and captured by the lane's
``clk_sample``.

.. list-table::
   :header-rows: 1

   * - Lane
     - Sample to divided, SS
     - Divided to sample, SS
     - Sample to divided, FF
     - Divided to sample, FF
   * - ``u_lane0``
     - 14.8 to 18.1
     - -34.7 to -28.9
     - 6.9 to 10.2
     - -1.1 to 3.4
   * - ``u_lane1``
     - 14.7 to 18.1
     - -35.3 to -29.5
     - 6.9 to 10.2
     - -1.7 to 2.8
   * - ``u_lane2``
     - 14.8 to 18.1
     - -37.1 to -31.2
     - 6.9 to 10.2
     - -3.2 to 1.4
   * - ``u_lane3``
     - 14.8 to 18.1
     - -37.8 to -32.0
     - 6.9 to 10.2
     - -3.9 to 0.6

Power and routing
-----------------

Lanes route on M1 to M6, and their grid ends in M6 straps, which are their supply pins. The top
routes signals on M1 to M7, joins the lane straps with M7 and carries the supply to M8 and M9 straps
that the chip meets. The top blocks one M7 track in three over the whole die, which the chip keeps
for its routes between wavelengths.

Static IR drop is limited to 2.5% per rail, with 2 mW in each SRAM. The drops of the two levels add,
so the limit is shared out as 0.5% inside a lane, measured from its M6 straps, and 2.0% from the
top's M8 and M9 straps to the lane straps and the top's own cells. The top takes the larger share
because its grid carries the current of all four lanes and the SRAMs from the chip's straps, while a
lane's grid carries only the lane's own current over at most 56 um.


Speed grade 1G2
===============

Speed grade 1G2 runs the block with a 1.200 GHz sample clock. It builds the RTL and testbench of
release 1.1 (release 1.0 with the functional change eco1) unchanged, so function, ports, pin orders,
clock names, the modes ``func`` and ``shift`` and the testbench's ``FIGURE`` lines are those of
release 1.1. The sections above hold for the grade except where this section says otherwise.
Sign-off names the levels ``svr_lane_1g2`` and ``svr_top_1g2``, and the modules remain ``svr_lane``
and ``svr_top``. The 1.0 GHz grade is kept and signed off as well, and release 1.2 carries both
grades.

At the grade's period synthesis gives the lane 9,879 cells and the top 22,687 of its own, against
9,312 and 20,749 at 1.0 GHz, with about 18% SLVT cells at each level. The tracker's stage-2
recurrence, from the ``rotation_*`` registers back to themselves, closes within the 3.333 ns quarter
cycle with 125 ps of slack under 100 ps of uncertainty after the clock tree. The RTL therefore needs
no change, and the rotation loop stays at 25 sample cycles.

Clocks of the grade
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Clock
     - Period
   * - ``clk_sample``
     - 0.8333 ns
   * - ``clk_half``, ``clk_half_out``
     - 1.6667 ns
   * - ``clk_quarter``, top and lanes
     - 3.3333 ns
   * - ``clk_fabric``
     - 2.500 ns
   * - ``clk_scan``, shift mode only
     - 10.000 ns

Setup uncertainty follows the rule of `Clocks and modes`_. The crossings from ``clk_fabric`` into the
sample domain, ``rst_sample_n`` included, are bounded to one sample period (0.833 ns).

Interface delays
----------------

The die's interface delays are absolute and do not scale with the clock. Only the test ports in
``func`` follow the sample period.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Ports
     - Clock
     - Delay
   * - ``stokes_data``, ``stokes_valid``
     - ``clk_sample``
     - input 0.05 to 0.40 ns
   * - ``blk_data``, ``blk_valid``, ``blk_start``
     - ``clk_half_out``
     - output 0.05 to 0.90 ns against the ``blk_clk`` pin
   * - AHB-Lite
     - ``clk_fabric``
     - input and output 0 to 1.2 ns
   * - test ports in ``func``
     - ``clk_sample``
     - 0 to 0.333 ns, 40% of the sample period
   * - every port in ``shift``
     - ``clk_scan``
     - 0 to 4.0 ns

Boundary budgets at 833 ps
--------------------------

A crossing between the top and a lane has one sample period, 833 ps. The top share and the lane
share add to at most 0.635 ns, and the remaining 195 ps covers:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - setup uncertainty, 3% of the sample period
     - 25
   * - skew allowed between the sample and divided clocks, and between trees
     - 100
   * - OCV on the unshared launch and capture branches, as in `Boundary budgets`_
     - about 40
   * - margin
     - about 30
   * - total
     - 195

.. list-table::
   :header-rows: 1
   :widths: 22 28 10 20 20

   * - Path
     - Launch, capture
     - Window
     - Top share
     - Lane share
   * - coefficient broadcast
     - top ``clk_quarter``, lane ``clk_sample``
     - 0.833 ns
     - 0.435 ns, register to lane pin
     - 0.20 ns, pin to register with setup
   * - fields to framer, ``quarter_phase``
     - lane ``clk_sample``, top ``clk_sample``
     - 0.833 ns
     - 0.385 ns
     - 0.25 ns, register to pin
   * - reset and phase pulse
     - top ``clk_sample``, lane ``clk_sample``
     - 0.833 ns
     - 0.435 ns
     - 0.20 ns, to one register at the pin
   * - sums to tracker
     - lane ``clk_quarter``, top ``clk_quarter``
     - 3.333 ns
     - 2.5 ns
     - 0.30 ns

The sums keep 0.533 ns of their window beyond the two shares, which covers the 100 ps of a path
within ``clk_quarter``. Flat timing across the hierarchy remains the reference for all four paths.

Lane port budgets
-----------------

The lane's constraints give each crossing port its window less the lane's share.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Ports
     - Clock
     - Delay
   * - ``coef_data``
     - ``clk_sample``
     - input 0 to 0.633 ns
   * - ``rst_n``, ``phase_align``
     - ``clk_sample``
     - input 0 to 0.633 ns
   * - ``field_data``, ``field_valid``, ``quarter_phase``
     - ``clk_sample``
     - output 0 to 0.583 ns
   * - ``sum_s0`` to ``sum_s3``, ``sum_full``
     - lane ``clk_quarter``
     - output 0 to 3.033 ns
   * - ``stokes_data``, ``stokes_valid``
     - ``clk_sample``
     - input 0.05 to 0.47 ns
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` in ``func``
     - ``clk_sample``
     - 0 to 0.375 ns

The Stokes budget is the die's 0.40 ns plus 0.07 ns for the top's port buffer and its wires, as at
1.0 GHz. The test ports in ``func`` take 45% of the sample period, which is the top's 40% and the
route from the top's port to the lane. In ``shift`` the lane keeps the constraints of the 1.0 GHz
grade.

Testbench period
----------------

The testbench's time precision is 1 ps, which cannot represent the 416.65 ps half period of
0.8333 ns. The grade's bench therefore runs with ``+period_ns=0.832``, with halves of 416 ps. The
simulations carry no delays, so the shorter period changes nothing that they check. The constraints
keep 0.8333 ns.

Outlines of the grade
---------------------

The outlines are derived as in `Outline`_ from the grade's own synthesized area, at 58% in the lanes
and 52% in the top's core less the lane outlines. The die stays 2:1 with the four lanes in a row on
the south edge, channels are at most 12 um, and the pin edges and orders are those of release 1.1.

A grade keeps an earlier release's outlines only while its routed utilization, judged from its cell
area, stays within two points of the targets. In release 1.1's outline the grade's lane reached 61.1%
(1,555.6 um2 of cells in 2,545.7 um2), so the lane takes a new outline, and the die with it. The 1.0 GHz grade keeps the outlines of release 1.1. The grade's own outlines
and routed utilization are given below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - lane outline
     - 50.706 x 58.050 um (2,943.5 um2)
   * - die
     - 235.278 x 117.720 um (27,696.9 um2)
   * - lane channels
     - 7.03 um
   * - routed utilization of the lanes
     - 58.04%
   * - routed utilization of the top's core less the lane outlines
     - 53.64%

Targets and power
-----------------

Every other target is that of the 1.0 GHz grade: the insertion delays and skew of `Clock
structure`_, the loop limit of `Rotation loop latency`_, the block rate, the SLVT share and chain
length of `Scan and test`_, and the routing layers, the kept M7 tracks and the IR-drop shares of
`Power and routing`_, with 2 mW in each SRAM.

Supply metal may not take a kept M7 track, and at least 85.6% of the reserved tracks stay open over
the die, as in release 1.1, which has 1,027 of 1,200 open. The share holds rather than the count,
because a narrower die has fewer tracks. If the drop at the grade's workload needs a
stronger grid, the grid is strengthened only with vias, M5 and M6, or with wider M8 and M9 straps at
the same pitch. The grade's top has its M8 and M9 straps 2.0 um wide (1.6 um in the 1.0 GHz grade) at
the same pitch of 21.6 um, and its first M8 strap lies 2.06 um above the die's south edge, so that
the grade's core holds six M8 straps of each supply; with the 1.0 GHz grade's offset VDD had five.

Power and static drop at the grade's workload are given below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - lane power, workload run of ``svr_lane_tb``
     - 7.75 mW
   * - top power at the workload, with the four lanes and 2 mW added to each SRAM
     - 103.46 mW
   * - power of each SRAM
     - 1.99 mW
   * - static drop in a lane, from its M6 straps
     - 0.29%
   * - static drop at the top, from its M8 and M9 straps
     - 1.75%
   * - kept M7 tracks open over the die
     - 1,054 of 1,226


Metal-fix readiness
===================

Release 1.3 adds spare cells and a metal-programmable revision to the base layers of every level of
both grades, so that a functional fix can be made in metal and vias alone. The fix eco2 is the first
such change (`Datapath reset record`_), and eco3 the second, made also on the derivative RF128
(`Block output enable`_).

Spare cells
-----------

Spare cells stand in clusters of 13 cells, 1.152 um2 in all.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Role
     - Cell
     - Count
   * - ``flop``
     - SDFHx1_ASAP7_75t_R
     - 1
   * - ``nand2_0``, ``nand2_1``
     - NAND2xp5_ASAP7_75t_R
     - 2
   * - ``nor2_0``, ``nor2_1``
     - NOR2xp33_ASAP7_75t_R
     - 2
   * - ``inv_0``, ``inv_1``
     - INVx1_ASAP7_75t_R
     - 2
   * - ``aoi22``
     - AOI22xp5_ASAP7_75t_R
     - 1
   * - ``oai22``
     - OAI22xp33_ASAP7_75t_R
     - 1
   * - ``xor2``
     - XOR2xp5_ASAP7_75t_R
     - 1
   * - ``buf``
     - BUFx2_ASAP7_75t_R
     - 1
   * - ``tiehi``, ``tielo``
     - TIEHIx1_ASAP7_75t_R, TIELOx1_ASAP7_75t_R
     - 2

A cell is named ``spare_<cluster>_<role>``. Every input of a cluster, the flop's clock, data, scan
input and scan enable included, is on the net ``spare_<cluster>_low`` of the cluster's own TIELO.
The TIEHI output and every other output are left open. A spare is therefore leakage only.

The clusters are placed by the floorplan after the taps and before global placement, and are
locked. A grid with a pitch of 15 um in the lane and 20 um at the top is laid over the core, and a
cluster is placed as near as the rows allow to each grid point that lies on a free row. The free
rows are the standard-cell rows outside the taps, the macros with the lane halo and the placement
blockages, so at the top they are the strip, the band under the lanes and the channels. A cluster
stands in one row (4.27 um) or, where a channel beside a lane is narrower, in three rows (1.51 um).
A second pass then places a cluster wherever a point of the free rows is more than 14 um (lane) or
19 um (top) from every cluster, so that every register ends within 15 or 20 um of one.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Clusters
     - Spare cells
   * - ``svr_lane`` (both grades)
     - 12, all on the grid
     - 156
   * - ``svr_top``
     - 48 (27 on the grid, 11 in three rows)
     - 624
   * - ``svr_top`` at 1.2 GHz
     - 48 (29 on the grid, 11 in three rows)
     - 624

Every cell but the flop is ``dont_touch``, and so is each cluster's tie net, so no repair sizes,
buffers or removes them. The flop is left without ``dont_touch``, because the clock tree builder
stops on a ``dont_touch`` flop, and its locked place and tied clock keep it out of repair and of the
tree. The scan stitch skips a ``spare_*`` flop whose clock pin is on a tie net, and so do the chain
checks (the floorplan and scan targets and the scan shift simulation). A spare flop whose clock is
connected by a metal change is counted and must be on a chain.

The floorplan writes each level's inventory of spares (cluster, instance, cell, place and
orientation) beside its database. The targets check holds every routed level to it: complete
clusters, no spare moved, resized or removed, every input of an unused spare on a tie of its own
cluster, and every register within 15 um (lane) or 20 um (top) of a cluster.

Metal revision
--------------

``ID[7:0]`` is the metal revision, 0x01 in the base layers. Its bits come from ``svr_revision``,
a wrapper of one tie cell a bit (``u_regbank.u_revision.g_bit[N].g_high.u_cell`` for a 1 and
``...g_low.u_cell`` for a 0), which synthesis keeps like every wrapper cell. The constant therefore
reaches the read logic through the tie nets, and no metal change could reach it if synthesis had
folded it. A metal change moves the loads of a bit's net to a spare tie cell of the other value and
leaves the original tie cell unloaded.

The wrapper changes the RTL of release 1.2. The equivalence checker proves the synthesized top of the
new RTL equal both to that RTL and to release 1.2's RTL, with eco1's patch and without, so the two RTLs
are equal; the same proof against eco2's RTL fails, as it must. The coverage check
of a configuration counts no point in ``svr_revision``, whose generate branches are selected by its
parameter, so no configuration needs an exclusion for it, and an exclusion that matches nothing
fails the check.

Outlines of release 1.3
-----------------------

Spares count as cells in the utilization bands. An outline of release 1.2 is kept while the routed
utilization with the spares stays within two points of 58% (lanes) and 52% (top), judged by cell
area, and is derived anew at 58% and 52% otherwise, with the lanes in a row on the south edge, 2:1,
channels of at most 12 um and release 1.2's pin edges and orders.

The 1.0 GHz lane routed at 59.91% of its outline in release 1.2, so it takes a new outline, and the
1.0 GHz top follows it. The band holds at placement as well as after routing, and the lane grows by
about 4% between the two, so its outline is derived with a growth of 1.044 over the synthesized area,
between placement's 1.03 and routing's, with the estimated spare area (one cluster for each 15 um
square) added to the cells. The 1.2 GHz grade keeps its outlines.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1.0 GHz
     - 1.2 GHz
   * - lane core
     - 203 rows of 882 sites
     - 207 rows of 899 sites (release 1.2)
   * - lane outline
     - 49.788 x 56.970 um (2,836.4 um2)
     - 50.706 x 58.050 um (2,943.5 um2)
   * - top core
     - 413 rows of 4,209 sites
     - 420 rows of 4,277 sites (release 1.2)
   * - die
     - 231.606 x 115.830 um (26,826.9 um2)
     - 235.278 x 117.720 um (27,696.9 um2)
   * - lane channels
     - 6.80 to 7.24 um
     - 7.03 um
   * - lane utilization, placed and routed
     - 56.41%, 58.69%
     - 56.61%, 58.40%
   * - top utilization of the free area, placed and routed
     - 50.31%, 52.20%
     - 51.96%, 53.82%

In the 1.0 GHz grade's new die the M8 straps start 10 um above the core's south edge (4 um in release
1.2), at the same pitch and width, so that each supply's first and last straps lie 10 to 14 um inside
the core. With release 1.2's offset the last VSS strap lay 17 um below the north edge, and the top's
static drop on VSS read 2.04% against the share of 2.0%.

The closing stage of the 1.2 GHz top keeps 28 ps of hold uncertainty in shift at the tracker's input
registers, 20 ps more than the constraints, because flat timing reads the lanes' sums into those
registers up to 17 ps worse than the top alone, which times each lane by its view.

Datapath reset record
---------------------

The functional change eco2 adds ``STATUS.RESET_SEEN`` (bit 4) to the register bank, so that software
can tell that the datapath has been reset since it last cleared the bit, and sets the metal revision in
``ID[7:0]`` to 0x02, so that ``ID`` reads 0x5356_5202. The revision is held by ``svr_revision``, one
tie cell a bit, and the register bank sets its parameter ``VALUE``. In the layout the two bits that
change move to spare tie cells of the other value.

``RESET_SEEN`` is a flop on ``clk_fabric`` with a synchronous reset from ``ahb_hresetn``, like
``REFUSED``. It reads the synchronized datapath reset (``DP_RESET``, the output of
``u_datapath_reset_sync``), which is already in the fabric domain, so it adds no crossing. Its next
value is given by the first condition that holds.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Condition
     - Next value
   * - ``ahb_hresetn`` low
     - 0
   * - ``DP_RESET`` is 1
     - 1
   * - a write to ``STATUS`` with bit 4 of the data at 1
     - 0
   * - otherwise
     - unchanged

A set therefore wins over a clear, and a write of 1 while ``DP_RESET`` is 1 leaves the bit at 1. The
bit follows ``DP_RESET`` one fabric cycle late and keeps its value after the datapath leaves reset.
It records only the datapath resets that the fabric side sees after its own reset has ended, so a
datapath reset whose ``DP_RESET`` has fallen before ``ahb_hresetn`` rises leaves it at 0.

The value after both resets, at power-up or later, depends on which of them the fabric side sees end
first. ``DP_RESET`` falls two to three fabric cycles after edge 12 of the release (see `Release`_).

.. list-table::
   :header-rows: 1
   :widths: 58 18 24

   * - First fabric edge that samples ``ahb_hresetn`` high
     - ``RESET_SEEN``
     - ``STATUS`` in the first cycle
   * - at most one fabric cycle after edge 12 of the release, while ``DP_RESET`` is 1
     - 1
     - 0x0000_0019
   * - two fabric cycles or more after edge 12 of the release, with ``DP_RESET`` at 0
     - 0
     - 0x0000_0000
   * - between the two
     - 0 or 1
     -

In the first order ``BUSY`` stays 1 until the resend after the datapath reset is acknowledged, and
``STATUS`` then reads 0x0000_0010. In the second no resend is pending. The testbench's power-up
releases ``ahb_hresetn`` after six fabric cycles and ``rst_sample_n`` at edge 24, which is the first
order.

The testbench run ``resetseen`` checks the bit and the new ``ID`` value. It powers up in the first
order and reads ``STATUS`` in the first cycle after the fabric reset and again just after
``rst_sample_n`` rises. It then checks that writes of 0, writes of 1 to the other bits and writes of 1
to bit 4 at other addresses leave the bit set, that a fabric reset alone clears it, and that a 1-cycle
pulse during a ``GAIN`` transfer and a half-cycle pulse set it, while a pulse that stage 1 never
samples does not. Writes of 1 followed by reads in the next cycle, in pairs across the fall of
``DP_RESET`` after 1-cycle and 12-cycle pulses, show that the set wins and that the first write after
the fall clears the bit. A datapath reset inside a fabric reset leaves it at 0, and so do both resets
with the datapath released first, while both resets with the fabric released first set it. Blocks are
checked against the lane arithmetic throughout. The other runs leave bit 4 out of their ``STATUS``
comparisons, because every datapath reset sets it. On the RTL without eco2 the run fails on every read
of bit 4 and of ``ID``, which ``make eco2-on-base`` checks in both grades.

Block output enable
-------------------

The functional change eco3 holds ``blk_valid`` and ``blk_start`` at 0 while the dividers are forced
and at the first rise of ``blk_clk`` after they run again. In the first reset after power-up the
dividers can stop before the framer's output registers have had an edge in reset (see `Short
pulses`_), and without eco3 the receiver then takes their power-up values at edge 5 of the release.

``block_output_enable`` is a flop on ``clk_sample`` in ``svr_clocks``, without reset, that takes
``!divider_force`` at every sample edge. The top drives ``blk_valid`` and ``blk_start`` as the
framer's two registers ANDed with it, and ``blk_data`` as before.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Sample edge
     - ``block_output_enable`` after the edge
   * - the dividers forced at it (a+14 of an entry, or an edge of the first reset after power-up)
     - 0, and ``blk_clk`` is low
   * - the first edge at which they are no longer forced (edge 5 of a release)
     - 1, at the rise of ``blk_clk`` at which the half-rate registers take their first value after
       the stop, so the receiver takes 0 at that rise
   * - every other edge
     - 1

At every entry the framer's registers are 0 from a+5 or a+6, before the enable falls at a+14, and
they are still 0 at edge 5 of the release, so at the ports eco3 changes nothing cycle for cycle after
the first reset. A realignment holds the dividers without forcing them and leaves the enable at 1.
From any power-up state the receiver takes ``blk_valid`` = ``blk_start`` = 0 at every rise of
``blk_clk`` from a+9 of the first reset, counted from the first sample edge, to the first block,
and both are 0 on the pins from a+9. After the first reset the enable changes
only at a sample edge at which ``blk_clk`` rises or at the first edge of a force, which holds
``blk_clk`` low for at least three more edges, so the path from it to the two ports has two sample
cycles: eco3's constraints (``constraints/svr_top_eco3.func.sdc``, read after each top's own) set a
setup multicycle of 2 and a hold multicycle of 1 from the enable's register to the two ports. In the
first reset after power-up a force can last one or two edges, and the path can then change the
outputs one sample cycle before a rise of ``blk_clk``, but only before a+9, where nothing that the
receiver takes is promised. The testbench's check that the block outputs change only at rises of
``blk_clk`` holds it in every run from edge 6 of the first release. After the first reset no transition passes from the enable to the ports, since the
framer's registers hold 0 whenever it changes, so the hand-off views cut its path
(``constraints/svr_top_eco3.views.sdc``) and the timing model gives both ports the arcs of the
framer's registers alone.

``ID`` is unchanged (0x5356_5202 at both grades with eco2, the derivative's own value in RF128),
since eco3 changes nothing that software reads.

eco3 is made in metal on three routed tops: each grade's top with eco2 (``svr_top_eco3``,
``svr_top_1g2_eco3``) and the derivative's top (``svr_top_rf128_eco3``). The flop is the spare flop
nearest the sequencer's ``phase_align`` registers, on the nearest ``clk_sample`` leaf and between two
``clk_sample`` flops of a scan chain. Its D takes an existing net that carries ``!divider_force`` where
synthesis left one, and a spare NOR2 and inverter otherwise. Each output's port driver stays and
reads a spare NOR2 and inverter from the cluster nearest it. No cell is added, removed, moved or
resized. Sign-off proves each layout equal to a netlist of the patched RTL: at 1.2 GHz the
synthesized top of eco3's copy, and at 1.0 GHz and in RF128 the revised netlist, the start's own
synthesized top with eco3's logic added (``scripts/eco3_revised_netlist.py``), since the proof against
a new synthesis, which differs from the start's in structure throughout, did not end. The project's
equivalence checks prove each of those netlists equal to the patched RTL, so each layout is linked to
eco3's RTL by proof.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Configuration
     - Spare cells
     - D of the flop
     - Port drivers
   * - ``svr_top_eco3``
     - 5, in 3 clusters
     - existing net
     - inverters
   * - ``svr_top_1g2_eco3``
     - 7, in 2 clusters
     - spare NOR2 and inverter
     - hold buffers (HB1xp67)
   * - ``svr_top_rf128_eco3``
     - 5, in 2 clusters
     - existing net
     - inverters

The testbench judges the rises of ``blk_clk`` from a+9 of the power-up reset, and sign-off's
gate-level runs start the netlists from all ones, a state in which the sequencer holds the dividers
forced from the first edge with both outputs at 1. The four-state reset simulation checks ``blk_valid`` and ``blk_start`` from the first sample
cycle in which ``blk_clk`` is known, the dividers' stop, to the first block. ``make eco3-on-base`` runs
both on eco2's RTL of the 1.0 GHz grade with eco3's benches: the four-state run fails with both
outputs unknown from the stop, and the testbench's random run from a start of all ones fails at edge
30, the first rise after its release.


Power at the workload
=====================

Power is sign-off's figure at TT on the workload test of each level's bench, with the activity of a
simulation without cell delays, at the signed-off period. The DSP carries eight of these blocks, so
every milliwatt of a top counts eight times on the chip. Release 1.4 lowers the power of both grades
with the function, ports, targets and ECOs of release 1.3, and its goals stand in the limits of each
configuration.

Terms of the top's figure
-------------------------

The top's figure has three terms: each lane at the power of its own sign-off run, each SRAM at its
view's power plus the 2 mW allowance of the limits, and the top's own cells.

.. list-table:: Terms of ``svr_top`` and ``svr_top_1g2`` before the ECOs, from the clean runs of releases 1.3 and 1.4 (run records *Release 1.3* and *Release 1.4*)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Term, mW
     - 1.0 GHz, 1.3
     - 1.0 GHz, 1.4
     - 1.2 GHz, 1.3
     - 1.2 GHz, 1.4
   * - four lanes
     - 25.09
     - 23.01
     - 31.15
     - 28.09
   * - 16 SRAMs, view and allowance
     - 58.88
     - 58.88
     - 63.89
     - 63.89
   * - own cells
     - 6.29
     - 6.23
     - 8.39
     - 8.54
   * - top
     - 90.26
     - 88.12
     - 103.43
     - 100.52

The SRAMs' accesses are fixed by the function and their clocks are gated to their own cycles, so the
lanes carry the cut: they hold 80% of the power that the design controls. The tops' own cells moved by
-0.06 and +0.15 mW with the new lanes' placement and repairs.

Goals
-----

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Configuration
     - Release 1.3
     - Goal
     - Derivation
   * - ``svr_lane``
     - 6.27 mW
     - 5.77 mW
     - 8% below release 1.3
   * - ``svr_top``, ``svr_top_eco1``, ``svr_top_eco2``, ``svr_top_eco3``
     - 90.28 mW
     - 88.3 mW
     - the lanes at their goal, SRAMs and own cells as in release 1.3
   * - ``svr_lane_1g2``
     - 7.79 mW
     - 7.40 mW
     - 5% below release 1.3
   * - ``svr_top_1g2``, ``svr_top_1g2_eco2``, ``svr_top_1g2_eco3``
     - 103.43 mW
     - 101.9 mW
     - the lanes at their goal, SRAMs and own cells as in release 1.3

The grade takes a smaller cut, because its paths have less slack to give. The measurement is that of
release 1.3: the same benches and bench patches, workload, corner, window, SRAM allowance and activity
annotation. A figure is compared only with one from the same settings.

Changes and their shares
------------------------

Each change answers a line of the breakdown of release 1.3's routed layouts (*Power of release 1.3*,
run record) and was measured after routing on top of the changes before it (*Power recovery of the
lane*, run record). The shares below are lane power at 1.0 GHz / 1.2 GHz.

.. list-table::
   :header-rows: 1
   :widths: 24 40 18 18

   * - Change
     - Reason in the breakdown
     - Share, mW
     - Kept
   * - lane clock tree: leaves of up to 64 registers with 55 ps edges at SS, buffers of x12 at most
     - tree buffers of x10 to x24, 0.665 / 0.753 mW
     - -0.172 / -0.156
     - yes
   * - placement and repairs priced by the workload's activity
     - combinational and register groups, 5.50 / 6.89 mW
     - -0.113 / -0.157
     - yes
   * - recovery stage after routing
     - LVT and SLVT cells, with 5 to 11% more energy a transition than RVT; flops sized up by repair
     - -0.032 / -0.064
     - yes
   * - clock gates on the lane's coefficient copies (`Coefficient copies`_), skew bound 30 ps
     - copies and port register held in 96.7% of the cycles, clock pins 0.50 / 0.60 mW
     - -0.202 / -0.412
     - yes
   * - clock gates on the framer's output registers, 16 of 64 bits
     - ``blk_data`` bits held in 76.6% of the cycles, at most 0.43 mW
     - own cells +0.28 at 1.0 GHz
     - no

The 1.2 GHz grade's recovery stage keeps 45 ps of setup rather than 20, because the lane's timing
view gives a minimum period that follows the gated branches' arrival, 836.6 ps against the period of
833.3 ps with 20 ps kept and 819.7 ps with 45; the released lane draws 7.024 mW, 0.026 mW above the
measurement of the table.

The tree for power has fewer and smaller buffers in power, 0.436 against 0.665 mW at 1.0 GHz, but not
in count (57 against 54), because the gated branches need leaves of their own. The recovery stage
downsizes cells on paths with more than 20 ps of setup slack, returns flops that repair sized up to
x1, and swaps LVT and SLVT cells to their RVT twins, each where setup keeps 20 ps and hold 10 ps. The
flavours share one footprint, so a swap moves no cell and changes no wire, and the other two are
legalized and routed again. Its downsizing pass changes no cell, because timing repair already gives
slack beyond its target to area.

The framer's output registers load in every cycle of a block's four beats, and the gated clock ran on
65% of the half-rate edges of the workload, not on 23%: the register bits hold in 76.6% of the cycles
because a beat often repeats a bit, not because the bank is idle. The gates took the registers from
0.77 to 0.65 mW, their trees cost 0.17 mW, and the port buffers that the flow gives outputs behind
plain flops were replaced by 1,024 hold cells, so the top's own cells rose from 6.29 to 6.57 mW. The
gates were taken out. The tree script keeps what they needed: it tells register gates from SRAM gates
by their loads, keeps a register gate on its own clock's root and tap, builds each gate's tree in a
call of its own, and balances the registers behind it with the ungated registers of the clock in func
and in shift.

The flow times its shift scenes with ``scan_en`` free, because a gate whose test enable is held at 1
passes no rising edge in the timer and would leave the chain links into gated flops without hold
repair. Sign-off holds ``scan_en`` by case analysis and times them.

Outlines of release 1.4
-----------------------

The outlines of release 1.3 are kept, since routed utilization stays in its bands.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 1.0 GHz
     - 1.2 GHz
   * - lane utilization, placed and routed
     - 58.23%, 59.71%
     - 57.12%, 58.91%
   * - top utilization of the free area, placed and routed
     - 50.28%, 52.12%
     - 52.03%, 53.89%
   * - reserved M7 tracks open over the die
     - 1,057 of 1,207 (87.57%)
     - 1,054 of 1,226 (85.97%)

The kept-track rule is a share: every kept track free of metal, and at least 85.6% of the reserved
tracks open over the die, as release 1.1's 1,027 of 1,200. Release 1.3's 1.0 GHz top left 1,031 of
1,207 open (85.42%). At a pitch of 10.8 um each pair of M7 supply straps closed 7 or 8 reserved tracks
by its phase against the reserved grid of 0.192 um. The 1.0 GHz top's M7 straps now stand at 10.56 um,
55 reserved pitches, from an offset of 3.984 um, so that every pair has the same phase and the gap
between VDD and VSS holds a reserved track, and a pair closes 6. A first try at 10.752 um fitted 21
pairs, left the north-east SRAM 6 um from M7 and read 2.01% of static drop on VSS. The 1.2 GHz grade
keeps release 1.2's straps (1,054 of 1,226 open, 85.97%).

The 1.0 GHz top's placement repairs a few cells at a time, since with the new lanes one tracker path
came 37 ps short at placement and a full repair sized 11,739 cells for it; the repairs after the tree
close it. The 1.2 GHz top's placement sizes cells without buffering: ten tracker paths came up to 77
ps short, sizing closed them to 0.3 ps, and buffering then added 5,744 cells and took the routed top to
56.21% of its free area.


Derivative RF128
================

Derivative RF128 is the 1.0 GHz top on eight ``fakeregfile_128x64`` macros in place of the sixteen
``fakeregfile_64x64``. The 128x64 macro has the pins and timing of the 64x64 with a 7-bit address,
measures 8.36 x 33.6 um and has a Liberty area of 275.2 um2. The derivative builds eco2's copy of the
RTL and testbench (release 1.4's 1.0 GHz top with eco1 and eco2) with the parameter ``SRAM_DEPTH``
of ``svr_top`` and the framer at 128 and an identification of its own. At its default of 64 the
parameter gives release 1.4's framer. The sections above hold for the derivative except where this
section says otherwise. Sign-off names the configuration ``svr_top_rf128``, the module remains
``svr_top``, and the four lanes are the signed-off lane of the 1.0 GHz grade.

Function and timing at the ports are those of release 1.4 with eco1 and eco2, cycle for cycle. Every
block leaves at the same half-rate edge with the same contents, and only ``ID`` reads differently.
The constraints are release 1.4's, with the 128x64 macro in the derate of `Memories and clock
gating`_.

Memory organization
-------------------

The write counter, the words and the blocks are those of `Framer`_. The eight SRAMs hold 128 words
each.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Rule
   * - word
     - w = 4t + k, the four fields of lane k in cycle t
   * - SRAM
     - w mod 8 = 4(t mod 2) + k
   * - address
     - (w >> 3) mod 128 = (t >> 1) mod 128
   * - beat j of block b
     - rows 6b+2j and 6b+2j+1 of all eight SRAMs, modulo 128
   * - ``blk_data``
     - SRAM i gives word i of the beat in [64i+63:64i], from row 6b+2j, and word i+8 in
       [64(i+8)+63:64(i+8)], from row 6b+2j+1

Lane k therefore writes SRAM k in even cycles and SRAM k+4 in odd ones, and all four lanes write the
same address in a cycle. The four words of a cycle always fall in four different macros and the
eight words of a read are aligned to eight, so neither side needs a data multiplexer.
``blk_data[16n+15:16n]`` is the field of sample 192b+64j+n, as in `Blocks and beats`_.

The ring holds 1,024 words as in release 1.4. Row 6b, the first of block b, is written again in cycle
t = 12b+256, 241 sample cycles after the block's last word. A read and a write therefore never meet
on one address, although both ports now run on ``clk_sample``. An assertion in the framer checks
this on the addresses at the macros.

Reads of a beat
---------------

The reader is that of `Reading`_ and steps its 6-bit address (3b+j) mod 64 at half-rate edges. The
macros read on ``clk_sample``, twice for each beat. The first read falls on the half-rate edge at
which release 1.4 reads its beat, and the second on the sample edge after it.

Both reads take their row from a copy of the reader's ``read_active`` and ``read_address`` in the
sample domain (``copy_active``, ``copy_address``). The copy loads at every sample edge that is not a
half-rate edge (``half_edge`` = 0), so through both reads it holds the address that the reader took
at the half-rate edge before them. The reader steps at the first read, and a second read that took
the reader's own address would read the next beat's first row. ``second_read`` is ``half_edge``
registered, which is 1 at the sample edge after a half-rate edge. The macros read at each edge where
``copy_active`` is 1 and ``half_edge`` or ``second_read`` is 1, at row {``copy_address``,
``second_read``}.

The first read waits in the 512-bit staging register, which loads at the second read's edge, while
the macros still give the first read. At the next half-rate edge the output register ``blk_data``
takes the second read in its upper 512 bits and the staging register in its lower 512. This is the
edge at which release 1.4 takes its single read. Both reads lie in the two sample cycles before that
edge, so the lag from the block's last write to beat 0 stays three half-rate edges.

Read schedule
-------------

Edge Hn is the nth half-rate edge after the sample edge that writes block b's last word, as in
`Reading`_, and Hn+1 is the sample edge after it.

.. list-table::
   :header-rows: 1
   :widths: 10 18 16 14 16 26

   * - Edge
     - Reader
     - Copy
     - Macros read
     - Staging register
     - Output register
   * - H1
     - starts block b at 3b
     - holds
     -
     -
     -
   * - H1+1
     -
     - loads 3b, active
     -
     -
     -
   * - H2
     - steps to 3b+1
     - holds
     - row 6b
     -
     -
   * - H2+1
     -
     - loads 3b+1
     - row 6b+1
     - takes row 6b
     -
   * - H3
     - steps to 3b+2
     - holds
     - row 6b+2
     -
     - beat 0, rows 6b and 6b+1
   * - H3+1
     -
     - loads 3b+2
     - row 6b+3
     - takes row 6b+2
     -
   * - H4
     - steps to 3b+3
     - holds
     - row 6b+4
     -
     - beat 1
   * - H4+1
     -
     - loads 3b+3
     - row 6b+5
     - takes row 6b+4
     -
   * - H5
     - ends block b
     - holds
     - row 6b+6
     -
     - beat 2
   * - H5+1
     -
     - loads, inactive
     - row 6b+7
     - takes row 6b+6
     -
   * - H6
     - may start block b+1
     - holds
     -
     -
     - beat 3, rows 6b+6 and 6b+7

In steady state Hn+1 lies midway between two half-rate edges, and the macros read in 8 of every 12
sample cycles. Block b+1 starts at H6 at the earliest, so its first read comes no earlier than H7,
after the last read of block b.

A realignment that lengthens a half-rate cycle adds a sample edge between Hn+1 and the next half-rate
edge. At that edge ``half_edge`` and ``second_read`` are both 0, so the macros do not read and the
staging register holds. The copy loads again and takes the value it took at Hn+1, because the reader
changes only at half-rate edges. The reads therefore stay on a half-rate edge and the sample edge
after it and move with the edge, and the output register takes the second read, which the macros
hold until their next read.

In test mode every clock root carries ``clk_scan`` (`Scan and test`_), so the half-rate clock is the
sample clock and a beat has one sample edge. The copy would then lag the reader, and the first beats
after a reset would carry the staging register and read data of no read. With ``test_mode`` high
the macros therefore read the reader's row 2(3b+j) at every edge at which the reader is active, as
the 64-deep organization reads its single row, and both halves of the output register take that read.

Clock gates of RF128
--------------------

Every clock pin of the macros and the staging register's clock pass an ``svr_clock_gate`` on
``clk_sample``, with ``scan_en`` as the test enable, so each passes the shift clock in test mode. The
macros' ``wen_in`` and ``ren_in`` take the enables of their gates. No gate is left on the half-rate
clock, and the top has 17 clock gates against release 1.4's 32. The table gives the cycles in which
each gate is open in steady state.

.. list-table::
   :header-rows: 1
   :widths: 38 38 24

   * - Gate
     - Enable
     - Open
   * - ``u_framer.g_rf128.u_sram0.u_write_gate`` to ``u_sram7``, ``wclk``
     - ``write_enable[i]``, SRAM i's write cycle
     - one cycle in two while t runs
   * - ``u_framer.g_rf128.u_sram0.u_read_gate`` to ``u_sram7``, ``rclk``
     - ``copy_active`` and (``half_edge`` or ``second_read``), the same for all eight
     - 8 cycles in 12
   * - ``u_framer.g_rf128.u_staging_gate``
     - ``copy_active`` and ``second_read``
     - 4 cycles in 12

Outline of RF128
----------------

The outline is derived as in `Outline`_ from the derivative's synthesized area at 52% in the top's
area outside the lane outlines, with 5% growth at placement in place of the 1.0 GHz top's 10%, because
the staging register, the mask ties and the test-mode selection take no repairs (at 10% the derivative
placed at 49.2% of its free area), with the lane outline of the 1.0 GHz grade (49.788 x 56.970 um,
`Outlines of release 1.3`_).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Derivation
   * - top cells
     - 22,638 cells of 3,275.0 um2 with scan flops, x 1.05 = 3,438.8 um2
   * - spares
     - 22 clusters, one for each 20 um square of the free area outside the SRAMs, 25.3 um2
   * - SRAMs
     - 8 x 8.36 x 33.6 = 2,247.2 um2
   * - top free area
     - (3,438.8 + 25.3 + 2,247.2) / 0.52 = 10,983.2 um2
   * - top core
     - 4 x 2,836.4 + 10,983.2 = 22,328.9 um2
   * - die
     - 2:1 with 2.16 um margins and the band of rows under the lanes gives 391 rows (105.57 um) of
       3,994 sites (215.676 um), a die of 219.996 x 109.890 um (24,175.4 um2), 9.9% less than the
       26,826.9 um2 of release 1.4's 1.0 GHz die
   * - lane channels
     - 215.676 / 4 - 49.79 = 4.13 um

The floorplan places 36 spare clusters (14 on the grid, 9 in three rows), 468 cells. The channels at
the ends of the lane row take no cells between their end caps, because beside the lanes' halo they
are narrower than a spare cluster.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Derivation
   * - strip
     - 105.57 - 2.16 - 56.97 = 46.44 um of core above the lanes
   * - register band
     - 7.56 um (28 rows) along the north core edge
   * - SRAM row
     - 33.6 um below the register band
   * - lower band
     - 46.44 - 7.56 - 33.6 = 5.28 um between the lanes and the SRAMs
   * - SRAM channel
     - 80 signal inputs of each macro (data, two 7-bit addresses and two enables) pass its mask
       field. Two macros give 160 routes on M3 and M5 (48.6 tracks per um), which at half the
       tracks need 6.58 um, or 6.588 um in whole sites.
   * - pair
     - 2 x 8.36 + 6.588 = 23.308 um
   * - group
     - 2 x 23.308 + 0.864 = 47.48 um
   * - centre
     - 215.676 - 2 x 47.48 = 120.72 um between the groups

The macros keep release 1.4's two groups at the ends of the strip, now of two facing pairs each, with
the western macro of a pair placed R180 and the eastern one MX as in `Placement`_. The west group
holds the pairs of SRAMs 0 and 4 and of SRAMs 1 and 5, and the east group those of SRAMs 2 and 6 and
of SRAMs 3 and 7. The centre of 120.72 x 46.44 um holds the tracker, the register bank and
``svr_clocks``. The write words of lanes 1 and 2 run about 45 um sideways to their pairs. A narrower,
taller lane would leave the centre no wider, because the groups and the die's aspect set it, so the
derivative keeps the lane of the 1.0 GHz grade.

The 128x64 macro's M4 rails start 0.024 um from its pin ends (0.072 um on the 64x64), so a via
dropped on a pin meets the rail. A strip of 1.08 um along each macro's pin edge therefore takes no
cells, so that the router can reach every pin on M4 along its own track. Each mask pin has a tie
cell of its own, because one tie net on all 64 mask pins was routed as a spine over the pin column
with a via on every pin that met the rails.

Each group's 512 ``blk_data`` bits, words i and i+8 of its four SRAMs, lie on the north edge. At
two M5 tracks (0.096 um) a pin they need 512 x 0.096 = 49.15 um, more than the group's 47.48 um.
Each group's pins therefore take a span of 55 um from its end of the core edge (2.16 to 57.16 um and
162.836 to 217.836 um), and the output registers reach them with a short jog in the register band.
Inside a span the words follow their SRAMs from west to east, words 0, 8, 4, 12, 1, 9, 5 and 13 in the
west span and 2, 10, 6, 14, 3, 11, 7 and 15 in the east one, each word's bits in ascending order.
``blk_clk``, ``blk_valid`` and ``blk_start`` lie within 10 um of the centre as in release 1.4. The
pin order along the north edge is therefore the derivative's own. In release 1.4 the 64 bits of SRAM
i lie above that macro.

Identification of RF128
-----------------------

``ID`` reads 0x5356_3801. The design identifier in ``ID[31:8]`` is 0x53_5638, with 0x38 in
``ID[15:8]`` where release 1.4 has 0x52, and the metal revision in ``ID[7:0]`` is 0x01, that of the
derivative's own base layers. eco2's patch changes the same lines, the revision of ``svr_revision``
in the register bank and the testbench's expected ``ID``. The derivative therefore applies eco2's
patches first and its own after them, which set the identifier and the revision in the register
bank and the expected value in the testbench. Release 1.4's RTL and patches are unchanged.

Size at synthesis
-----------------

The derivative's top is planned at the size of its first synthesis. Release 1.4's figures are those
of its base top, without the ECOs.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.4
     - RF128
   * - cells, with the macros and the four lane instances
     - 20,709
     - 22,650
   * - registers
     - 1,934
     - 2,465
   * - clock gates
     - 32
     - 17
   * - area with the macros
     - 6,479.1 um2
     - 5,296.8 um2
   * - macros, Liberty area
     - 3,669.2 um2
     - 2,201.5 um2
   * - area without the macros
     - 2,809.9 um2
     - 3,095.3 um2

Of the 531 registers that the derivative adds, 518 are the framer's (the staging register's 512, the
copy's 7 and ``second_read``, less two write-group flops), 12 are eco1's and one is eco2's
``RESET_SEEN``. The staging register takes about 149 um2 of the 285.4 um2 of added cell area, the
test-mode selection of the read data and the read row about 76 um2, and the 512 tie cells of the masks,
against release 1.4's 16, 22 um2.
