Top clock tree
==============

The top's clock tree was built on the placed top with the routed lane's views, timed at SS and FF with
estimated wires.

A first tree built by the tree builder on the four clock roots, with the root muxes and the divider
registers moved to the centre but their gates and other loads left in the west where placement had put
the clock unit, clocked the divider registers from a leaf of the sample tree and drove the root muxes
through an INVx1 on a long net::

    u_clocks.half_count$_DFF_P_/CLK       445.8
    u_clocks.half_count$_DFF_P_/QN        623.4   (177.6, 17.8 fF)
    _25997_/Y (INVx1)                     838.9   (215.5)
    u_clocks.u_half_mux.u_cell/Y          962.3

The divided clocks then reached their registers 850 to 960 ps after clk_sample, and setup missed by
578 ps. The tree was rebuilt as the plan describes it. The divider registers that drive the divided
roots, their muxes and the inverters between them (upsized to INVx3, LVT) stand at the centre of the
strip and take the sample root directly. Every group of sinks hangs on a tap buffer of its own beside
its root: the top's sample registers, the half-rate and quarter-rate registers, and the write and read
clock gates of the SRAMs. The lane pins are fed by a balanced trunk (centre, the middle of each lane
pair, a driver at each pin). The tree builder builds below the taps only, and delay cells ahead of
each tap bring every group to the latest one. The lane group counts the lane's own insertion from the
lane's final report, the SRAM clock pins come 100 ps ahead at SS, and the lanes 60 ps ahead.

Three repairs needed limits. Setup repair with a free choice of moves resized 26,104 cells and added
6,493 buffers for 23 failing endpoints (+3.4 % area), so it keeps to sizing, pin swaps and buffering.
Hold repair padded ends that already met the margin, and the kit's HB delay cells, barred with the
other weak cells, halve its area (72 um2 against 151 at the tree). The shift mode showed 1,055 hold
failures: with every root on clk_scan and the dividers bypassed, the half- and quarter-rate registers
came 130 and 174 ps ahead of the sample registers and the fabric registers 390 ps ahead. Delay cells on the
scan inputs of the root muxes now balance the shift mode too. The stokes inputs, with a 0 ns minimum
in shift, then still missed the lanes' hold by 13 to 16 ps, and no row under the lanes can hold a hold
cell, so the lanes lead the top by 60 ps at SS and the field and sum paths take the hold cells.

.. list-table:: Register latency from the pin at SS (FF in brackets), ps
   :header-rows: 1

   * - Group
     - First tree (range)
     - Final tree (mean)
   * - lanes, pin and the lane's own insertion
     - 271 at the pins (placed views)
     - 422 (236)
   * - top clk_sample registers
     - 386 to 450
     - 480 (267)
   * - clk_half registers
     - 974 to 1,123
     - 488 (273)
   * - clk_quarter registers
     - 963 to 1,108
     - 492 (261)
   * - SRAM write and read clock pins
     - ICGx1 took 195 ps to its pin (25 fF)
     - 386 and 382 (220 and 212)
   * - shift: sample, half, quarter, fabric
     - fabric 390 ps ahead
     - 587, 590, 592, 589 (320, 331, 326, 300)

Mean insertion from the pin is at most 592 ps in shift and 492 ps in func, within the 600 ps (sample) and
700 ps (divided) limits for the functional clocks. The divider registers stay about 380 ps ahead of
the tree, as their outputs are the divided clocks; their 40 data loads carry hold cells.
