Lane utilization after routing
==============================

With both modes repaired, the routed lane passed sign-off, but the project's target check failed its
utilization: 60.24% of the core against 58% +- 2. The cells added after placement came to 64 um2.

.. list-table:: Cells added after placement
   :header-rows: 1

   * - Kind
     - Count
     - Area, um2
   * - Port buffers (BUFx3 SLVT chosen by the tool, on every port)
     - 345
     - 26.4
   * - Hold buffers
     - 282
     - 24.4
   * - Clock tree
     - 54
     - 13.7

About 210 of the hold buffers sat behind an input port buffer, on ``coef_data`` (0 ns input minimum in
func) and ``stokes_data`` (0 ns in shift), each adding the 10 to 15 ps that a plain buffer and the clock
network's derates left short at FF. Of the outputs, 115 are driven by an inverter alone, which sign-off
already counts as a port buffer.

Two changes followed. Inputs are buffered with HB3xp67, a hold cell barred from the rest of the flow, whose
30 ps at FF gives the hold in one cell, and an output gets a buffer only where its net meets logic (the
eight ``scan_out`` ports, which a scan flop drives). Hold repair also keeps nothing in hand at ends that
already meet the margin.

.. list-table:: Before and after, routed
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Port buffers
     - 345
     - 230
   * - Hold buffers
     - 282
     - 42
   * - Cell area
     - 1,519.0 um2
     - 1,491.7 um2
   * - Utilization
     - 60.24%
     - 59.17%
   * - Setup slack, worst (func, SS)
     - +35.5 ps
     - +37.9 ps
   * - Hold slack, worst (FF)
     - +10.3 ps
     - +9.9 ps

The whole sign-off run on this layout gave SIGNOFF OPEN, with every check passed but ``mutants`` (control
mutants 65% against 70%, a bench matter listed as pending). Global routing ended with no overflow
(23.9% of the tracks used, the tightest gcell at 79%), and the router and the DRC deck found no
violation.

.. list-table:: Sign-off of the final layout, extracted parasitics
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func
     - +37.9 ps
     - +100.4 ps
     - +130.5 ps
   * - Hold slack, func and shift
     - +24.2 ps
     - +15.8 ps
     - +9.9 ps
   * - clk_sample mean arrival at the registers
     - 138.4 ps
     - 98.2 ps
     - 76.0 ps
   * - clk_sample spread at the registers
     - 4.7 ps
     - 6.2 ps
     - 7.2 ps
   * - clk_quarter mean arrival at the registers
     - 151.7 ps
     - 107.4 ps
     - 82.8 ps
   * - clk_quarter spread at the registers
     - 8.2 ps
     - 4.4 ps
     - 2.6 ps
   * - Sample to quarter-rate skew (means)
     - 13.3 ps
     - 9.2 ps
     - 6.8 ps

Arrivals are from the clock pin, midway between early and late, and leave out the divider register,
which sign-off's clock_skew_ns figure (130 ps) counts as a sink. Power is 6.12 mW on the workload and
static drop 0.29% of the supply (2.0 mV), against 0.5% allowed. The flat timing of the lane inside the
top was not run here.
