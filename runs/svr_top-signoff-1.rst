Top sign-off
============

Whole sign-off runs of the routed top, with the routed lane's views and GDS.

The first whole run failed every check that reads the final netlist. The output port buffers had
taken the port off its net and put it on a new one, so the old inner net kept the port's name, and
the netlist that sign-off writes from the DEF joined the two::

    fail loop: 1048 combinational loops not listed under [[allow]] what = "loop":
        (_24633_, port_buffer_10), (_24638_, port_buffer_17), ...
    fail drivers: 1048 nets with drivers that can fight ...: ahb_hrdata[0], ...

An output port now keeps its net, and the driver and inner loads move to the buffer's input net.
The same run showed the shift mode unrepaired in the flow, which led to the shift balancing of the
clock tree.

The next run passed the layout, timing and logic checks and left three items open. Static drop
reached 2.12 % against the top's 2.0 % (14.8 mV at u_framer.u_sram10.u_macro), where each SRAM's 19
M4 rails met only two of the core's M5 straps (5.4 um pitch). The SRAMs' macro grid now has M5 straps
of its own at 2.16 um, joined to the M6 straps above. The structure check listed 23 unread AHB inputs
and 11 constant AHB outputs, which the specification makes so; they are listed under [[allow]] with
the reasons. The stokes ports meet lane pins with no buffer, as no row lies under the lanes
(electrical, port_buffers, still open).

The own targets then found the routed top at 55.6 % of its free area and 2 to 8 signal tracks in the
reserved class of M7, because the floorplan had moved the reservation past each strap. The reserved
tracks now keep their phase and stop short of supply metal. The placement on that floorplan came out
at 52.0 % and the routed top at 53.9 %.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
     - Run 5
   * - Worst setup, SS (ps)
     - +78.8
     - +80.9
     - +14.4
   * - Worst hold, all modes and corners (ps)
     - +6.7
     - +9.2
     - +7.1
   * - Static drop (%)
     - 2.12
     - 1.68
     - 1.66
   * - Power (mW)
     - 64.9
     - 90.0
     - 89.5
   * - Free utilization, own check (%)
     - 53.8
     - 55.6
     - 53.9
   * - Verdict
     - FAIL (pending rows left over), IR open
     - OPEN (electrical)
     - OPEN (electrical, 269 ports)

The project's own checks on the layout of run 5 (excerpts in ``runs/excerpts/``):

- Flat timing: every boundary crossing of every lane meets setup and hold at SS and FF in both modes.
  The worst paths overall are hold misses into the top's own flops, -12 ps at func SS and -37 ps at
  shift SS (``scan_in[34]`` to ``u_framer.blk_data[630]`` SI, ``ahb_haddr[9]`` to
  ``u_regbank.data_address[7]``). Sign-off, which times the top with the lanes' timing views and its
  own extraction, did not report them; the difference was not analysed. Open.
- Clock targets: insertion delay under 600 ps at SS, the five quarter-rate trees and the
  sample-to-divided skew of every lane within 100 ps at both corners. Path skew within ``clk_sample``
  is 100.8 ps and within ``clk_half`` 102.1 ps at SS, just over the 100 ps limit. Open.
- Targets: routed free utilization 53.9 % (52 +- 2), no signal track in the reserved M7 class, lanes
  59.2 %, channels 6.4 to 6.9 um, SLVT under 17 %, chains of 177 to 242 flops, loop 25 cycles. Met.
- Scan shift: a pattern passes through all 40 chains with the lane netlists inside the top. Met.
