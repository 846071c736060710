=============================
Opaleye-SVR integration notes
=============================

Opaleye-SVR is hardened as one macro, ``svr_top``, of 228.0 x 113.9 um for one wavelength, and the
DSP places eight of them. An instance divides its own half-rate and quarter-rate clocks from
``clk_sample``, has its own register bank, and shares no signal with the other instances. Ports,
registers and their behaviour are specified in *Opaleye-SVR interface*, and the design in
*Opaleye-SVR specification*.


Hand-off views
==============

The Makefile builds every view from a clean checkout. The README states the sign-off status of the
views.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - full layout of ``svr_top``, with the lanes, the standard cells and the 16 SRAM macros merged
   * - LEF
     - abstract of ``svr_top``: outline, signal pins, supply straps on M8 and M9, and obstructions
       that leave the chip's M7 tracks open
   * - Liberty
     - timing at the pins at the SS corner (0.63 V, 100 C) and the FF corner. Arcs through the SRAMs
       rest on a typical-only macro model and are estimates.
   * - netlist
     - Verilog of ``svr_top`` and of ``svr_lane``, scan chains stitched
   * - SPEF
     - parasitics of the routed top and lanes
   * - SDC
     - constraints of ``svr_top`` in ``func`` and ``shift`` modes


Pins
====

Pin order
---------

* The Stokes input lies on the south edge. Lane k, counted from the west, has
  ``stokes_data[128k+127:128k]`` and ``stokes_valid[k]`` directly under it, in the order of the
  lane's own input pins.
* The block output lies on the north edge. ``blk_data`` is placed in 16 groups of 64 bits, one above
  each SRAM, and the groups follow the SRAM columns from west to east, not bit order. The group of
  SRAM i is ``blk_data[64i+63:64i]``, and inside a group the bits follow the order of the macro's
  read-data pins along its edge. From west to east the groups are those of SRAMs 0, 4, 8, 12, 1, 5,
  9, 13, 2, 6, 10, 14, 3, 7, 11 and 15, because the SRAMs stand in facing pairs that hold the words
  of one lane. ``blk_clk``, ``blk_valid`` and ``blk_start`` lie at the centre between the two
  halves. The exact list is written by the pin placement step of the layout flow, and the LEF is
  the reference.
* The AHB-Lite pins and ``ahb_hresetn`` lie on the west edge.
* ``clk_sample`` enters at the south centre, with ``rst_sample_n`` within 5 um of it.
  ``clk_fabric`` and ``clk_scan`` lie on the west edge.
* ``test_mode``, ``scan_en`` and the scan ports of lanes 0 and 1 and bits [35:32] lie on the west
  edge, and the scan ports of lanes 2 and 3 and bits [39:36] on the east edge.

Routing layers
--------------

The block routes signals on M1 to M7. It blocks one M7 track in three over the whole die, and the
chip may use those tracks for its routes between wavelengths. M8 and M9 carry only the supply
straps.

Power
-----

The supply pins are the VDD and VSS straps on M8 and M9, which the chip's grid meets. Static IR drop
inside the block is limited to 2.5% per rail, measured from these straps with 2 mW in each SRAM
(0.5% inside a lane and 2.0% in the top). The chip's own drop to the straps comes on top of it.


Clocks and resets at the pins
=============================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Requirement
   * - ``clk_sample``
     - 1.000 GHz. Insertion delay inside the block is at most 600 ps to the sample-rate registers and
       700 ps to the divided-clock registers. It must run during and after ``rst_sample_n``.
   * - ``blk_clk``
     - the block's half-rate clock, for the neighbour FFT. ``blk_data``, ``blk_valid`` and
       ``blk_start`` change after its rising edge and are captured at the next.
   * - ``clk_fabric``
     - 400 MHz, asynchronous to ``clk_sample``. It must run during ``ahb_hresetn``.
   * - ``clk_scan``
     - 100 MHz, in shift mode only.
   * - ``rst_sample_n``
     - may be asserted at any time, asynchronously. Low for at least 12 sample cycles.
   * - ``ahb_hresetn``
     - deasserted synchronously to ``clk_fabric``, as AHB-Lite requires, and timed like the other
       AHB inputs. Low for at least 4 fabric cycles.
   * - ``test_mode``, ``scan_en``
     - 0 in functional operation, 1 in scan shift.

After ``rst_sample_n`` rises, ``blk_clk`` runs from the fifth sample edge and the first samples are
accepted twelve sample cycles after the synchronizer sees the reset released. At reset entry the
neighbour FFT takes at least three beats with ``blk_valid`` = 0 before ``blk_clk`` stops low, and a
block in progress may end after fewer than four beats. Such a block must be discarded.


Realignment
===========

A realignment brings the six dividers of an instance back to one phase without a reset. It is
needed when ``STATUS.PHASE_MISMATCH`` is 1.

#. Write 1 to ``COMMAND.REALIGN``.
#. Read ``STATUS`` until ``BUSY`` is 0.
#. If ``REFUSED`` is 1, a datapath reset intervened. Write 0x2 to ``STATUS`` to clear it and start
   again once ``DP_RESET`` is 0.
#. ``PHASE_MISMATCH`` is then 0.

Each divider holds its count for 0 to 3 sample cycles, depending on its count when the pulse
arrives, so a divided cycle can lengthen by up to three sample cycles and is never shortened. The
tracker skips the windows that the hold lengthened. One ``blk_clk`` cycle can lengthen by one sample
cycle, and the next two blocks may then be separated by a single idle cycle, once. The receiver must
accept both. No block is lost or repeated, and the block lag, counted in ``blk_clk`` edges, is
unchanged.


Effects of each reset
=====================

A datapath reset (``rst_sample_n``) restarts the datapath and the dividers in phase and stops the
block output until the framer has a new block. The registers keep their values, and the block resends
the configuration to the datapath by itself. A realignment requested just before or during the
reset is refused and shown in ``STATUS.REFUSED``.

A fabric reset (``ahb_hresetn``) returns the registers to their reset values and leaves the datapath
and the block output running with the configuration it had. To make the datapath match the
registers again, software writes ``CONTROL``, ``GAIN`` and ``FLOOR``. Any one of these writes sends
all of them, including those still at their reset values.
