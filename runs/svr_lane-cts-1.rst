Lane clock tree and the quarter-rate divider
============================================

The first clock tree of the lane was built on the placed database with the stock sinks: every register
on ``clk_sample``, including the /4 divider register ``u_clocks.count[1]``, hung on the leaves of one tree
with M5 wire estimates and a skew bound of 20 ps. The tree itself was even (142 to 146 ps, 3.6 ps of
skew), but ``clk_quarter`` starts at the divider register, which sat on a leaf like any other register,
so the whole of its path to the quarter-rate registers came on top of the sample tree.

::

   150.23 ^ u_clocks.count[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   264.76 v u_clocks.count[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   324.49 ^ _10495_/Y (INVx1_ASAP7_75t_R)
   377.63 ^ u_clocks.u_quarter_mux.u_cell/Y (AO22x2_ASAP7_75t_L)
   424.36 ^ u_sums.sum_s0[11]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)

The quarter-rate registers were clocked 250 ps after the sample-rate registers at SS, against 100 ps
allowed between the sample and divided clocks.

The divider register is now fed from the clock port net after the tree is built, and its path to the
root mux is sized up (SDFHx4, INVx3 and AO22x2, all SLVT). The divider, its hold flops and the root mux
are placed next to the clock pin and held there. The other divider flops stay on the tree, because
only the register that drives the clock is left out of the path skew within ``clk_sample``.

That left one hold miss that repair would not touch: ``u_clocks.align_last`` reads the divider register
straight from its output as the next flop of a scan chain, and the repair does not pad a net that
carries a generated clock's source (``align_last/SI`` at -130.6 ps at SS, -73.7 ps at FF, RSZ-0064).
A buffer of its own now stands before each register input on that net, and hold repair then closes it.

.. list-table:: Mean clock arrival at the registers after the tree, ps (estimated wires)
   :header-rows: 1

   * - Corner
     - clk_sample
     - clk_quarter before
     - clk_quarter after
   * - SS
     - 139
     - 388
     - 152
   * - FF
     - 74
     - 192
     - 82

Setup slack stayed at +31 to +38 ps and hold closed at +10 ps at FF with the 10 ps margin. In shift mode
the divider register is an ordinary scan flop about 130 ps ahead of the tree, which sign-off reports in
its clock_skew_ns figure; its only reader through the chain has the buffer above.
