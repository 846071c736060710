Power of release 1.3
====================

Release 1.3 signs off the 1.0 GHz lane at 6.27 mW and its top at 90.26 mW, and the 1.2 GHz grade at
7.79 and 103.43 mW, each at TT with the activity of the workload test. This record breaks those
figures down for the two levels of both grades: the terms of each top, the groups of sign-off's
report, the clock network, the own cells by unit, the registers by cell and the register banks that
a clock gate could stop.

The figures are those of the clean run of commit 974735a, ``make signoff`` of release 1.3
(``runs/release-1.3.rst``). They were read from the sign-off results in the build folder, which hold
the same layouts, parasitics, activity, instance power and report figures as that run and differ from
it only in the date line of the parasitics and the release flag of the report. For each
configuration ``scripts/power_breakdown.py`` reads ``report.json``, ``power/instances.tsv`` (the
power of every leaf instance at TT), ``power/clocks.log`` (sign-off's clock and register groups),
``activity/activity.tcl`` and the libraries, layout and TT parasitics that ``power/power.tcl`` names.
OpenROAD reads that layout and those parasitics again (``scripts/power_breakdown.tcl``) for the
connections, the capacitance of each net and the slews at the register clock pins, with the port
drivers and loads of sign-off's power step.

Method
------

At a top, each lane counts at the power of the lane's own sign-off run, and each SRAM at its view's
instance power plus the 2.0 mW of ``power.macro_mw`` in the configuration's limits. The own cells are
all other instances. The script stops unless the lanes and SRAMs give sign-off's macro group and the
three terms give ``power_mw``, each within 0.01%.

The clock network is split as follows:

* Tree buffers are the cells of sign-off's clock group that the clock tree step made (``clkbuf_*``)
  or that the flow placed as the tree's input buffer, lane trunk and taps.
* Clock gates are the ICG cells, and the clock muxes and buffers of the RTL are the clock cells with
  a hierarchical name (``u_clocks.u_*_mux.u_cell``, ``u_clocks.u_blk_clk_buffer.u_cell``).
* Balancing delay cells are the clock cells named ``*_delay_N`` or built from hold cells.
* Divider paths are the registers that drive a clock mux through single-input cells, those cells,
  and the buffers (hold buffers among them) that hand the divider's value to its other loads.
* The clock pin power of a register is taken from the Liberty file at TT. For every
  ``internal_power`` group of the clock pin, the rise and fall tables are read at the pin's rise and
  fall slew and averaged, and weighted by the chance that the group's ``when`` condition holds, from
  the duties of the pins that it names. The sum is multiplied by the pin's transitions per second.
  This is how OpenSTA counts the internal power of an input pin.
* The clock wire is half the wire capacitance of each net that a clock cell drives, times the square
  of the 0.7 V supply and the driver's transitions per second. The rows of the clock cells leave this
  part out of their instance power, so that the rows add up. Pins and wires have no cell area of their
  own, and their area is left blank.

Two checks tie these figures to sign-off's. On every register whose other pins are static, sign-off's
internal power is the clock pin power alone, and the script stops unless the two agree within 1%
(they agree within 0.01% at every level). The switching power of the clock nets, recomputed from the
parasitics, must agree with that of their drivers in the same way. On the 1.0 GHz lane the clock pin
power was also compared once with OpenSTA's own figure for each pin, from its power debug output. The
1,450 registers came to 1.61511 mW against 1.61508 mW, and the worst register differed by 0.23%, which
is the rounding of that printout.

The own cells are summed by unit from their names. Unnamed cells and the buffers of timing repair go
with the unit of the registers, macros or output ports that their outputs reach. A register bank is a
register name without its bit index. It holds in a cycle when its outputs keep their value at the
clock edge, and the share of such cycles is one less the output transitions per rising clock edge.
A gate could save at most that share of the bank's clock pin power. The tables list the 15 banks with
the largest such saving among those that hold in over half the cycles.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (mW)
     - ``svr_lane``
     - ``svr_top``
     - ``svr_lane_1g2``
     - ``svr_top_1g2``
   * - sign-off's ``power_mw``
     - 6.271
     - 90.257
     - 7.786
     - 103.426
   * - lanes
     -
     - 25.086
     -
     - 31.146
   * - SRAMs, views and allowance
     -
     - 26.883 + 32.000
     -
     - 31.890 + 32.000
   * - own cells
     - 6.271
     - 6.288
     - 7.786
     - 8.390
   * - clock network of the own cells
     - 2.396
     - 2.412
     - 2.872
     - 3.026
   * - of which register clock pins
     - 1.613
     - 1.151
     - 1.972
     - 1.461
   * - gates on the banks that hold over half the cycles could save at most
     - 1.138
     - 0.838
     - 1.390
     - 1.069

In each top the SRAMs are the largest term, and more than half of it is the fixed allowance. The own
cells are 7.0% of the 1.0 GHz top and 8.1% of the 1.2 GHz top. In the lanes the four samples of the
rotator take 68% of the power, most of it in the products (3.22 mW at 1.0 GHz), and the clock
network with the register clock pins takes 37 to 38%. The coefficient copies and the lane's own
coefficient registers keep their value in 96.7% of the cycles, and their clock pins alone draw
0.50 mW at 1.0 GHz. At the tops the largest such bank is ``u_framer.blk_data`` (1,024 registers,
76.6% held, at most 0.43 mW to gain at 1.0 GHz). The lane's goal of 5.77 mW asks for 0.50 mW less
than release 1.3.

Sign-off's power lines
----------------------

From ``report.json`` of each configuration (power check and figures)::

    svr_lane      PASS total 6.271 mW on the run test=workload, mode func, corner TT
                  note: activity comes from a run without cell delays, so glitch power is left out
                  power_mw=6.2714 internal=3.7618 switching=2.4976 leakage=0.0120
                  clock=0.7765 sequential=2.5296 combinational=2.9654 macro=0.0000
    svr_top       PASS total 90.26 mW on the run test=workload, mode func, corner TT
                  note: each svr_lane counts with the 6.271 mW of its own run
                  note: the power of fakeregfile_64x64 is only what Liberty and power.macro_mw state, if
                        anything, so power and IR drop are estimates
                  power_mw=90.2566 internal=27.7507 switching=3.3232 leakage=2.0970
                  clock=1.2388 sequential=1.6953 combinational=3.3540 macro=83.9685
    svr_lane_1g2  PASS total 7.786 mW on the run +test=workload +period_ns=0.832, mode func, corner TT
                  power_mw=7.7864 internal=4.6754 switching=3.0955 leakage=0.0156
                  clock=0.8923 sequential=3.1250 combinational=3.7692 macro=0.0000
    svr_top_1g2   PASS total 103.4 mW on the run +test=workload +period_ns=0.832, mode func, corner TT
                  note: each svr_lane counts with the 7.786 mW of its own run
                  power_mw=103.4257 internal=33.9706 switching=4.1862 leakage=2.1231
                  clock=1.5403 sequential=2.2583 combinational=4.5911 macro=95.0359

Tables
------

The sections below were generated by ``scripts/power_breakdown.py``. ``make power-breakdown`` runs it
on ``build/signoff/<configuration>`` for ``svr_lane``, ``svr_top``, ``svr_lane_1g2`` and
``svr_top_1g2`` and writes ``build/power/<configuration>.rst``, and those four files, in that order,
replace the sections up to *What was not measured*. A single level is broken down by
``python3 scripts/power_breakdown.py build/signoff/svr_top --lane build/signoff/svr_lane --banks 15``.

``svr_lane``
------------

.. list-table:: Sign-off's groups of ``svr_lane`` (report.json)
   :header-rows: 1
   :widths: 50 25 25

   * - Group
     - mW
     - Share
   * - clock network cells
     - 0.776
     - 12.4%
   * - registers
     - 2.530
     - 40.3%
   * - combinational cells
     - 2.965
     - 47.3%
   * - power_mw
     - 6.271
     - 100%

.. list-table:: Kinds of power of ``svr_lane`` (report.json)
   :header-rows: 1
   :widths: 50 25 25

   * - Kind
     - mW
     - Share
   * - internal
     - 3.762
     - 60.0%
   * - switching
     - 2.498
     - 39.8%
   * - leakage
     - 0.012
     - 0.2%

``svr_lane`` has no macros and no pads.

.. list-table:: Clock network of ``svr_lane``
   :header-rows: 1
   :widths: 46 16 18 20

   * - Part
     - Count
     - Area (um2)
     - mW
   * - tree buffers
     - 54
     - 14.32
     - 0.665
   * - clock muxes and buffers of the RTL
     - 1
     - 0.15
     - 0.001
   * - divider paths
     - 7
     - 0.89
     - 0.006
   * - register clock pins (internal power)
     - 1437 pins
     -
     - 1.613
   * - clock wire (230.4 fF)
     - 55 nets
     -
     - 0.110
   * - clock network
     -
     - 15.35
     - 2.396

The cells on the clock nets and their wire make up sign-off's clock group (0.776 mW). The clock pins and the
divider paths are counted in its register and combinational groups. ``svr_lane`` has no clock gates and no
balancing delay cells. On the 8 registers whose other pins are static, the clock pin power (0.0087 mW) agrees
with sign-off's internal power of those registers within 0.01%. The switching power of the clock nets
recomputed from the parasitics (0.4763 mW) agrees with sign-off's within 0.01%. The wire of the clock ports'
own nets (``clk_sample``, 0.001 mW) has no driving cell, so sign-off counts it nowhere and the table leaves it
out.

.. list-table:: Own cells of ``svr_lane`` by unit
   :header-rows: 1
   :widths: 26 9 10 11 11 11 11 11

   * - Unit
     - Cells
     - Registers
     - Area (um2)
     - Registers (mW)
     - Other cells (mW)
     - Total (mW)
     - Share
   * - ``u_clocks``
     - 17
     - 9
     - 4.1
     - 0.017
     - 0.003
     - 0.020
     - 0.3%
   * - ``u_rotate``
     - 5
     - 3
     - 1.3
     - 0.004
     - < 0.001
     - 0.004
     - 0.1%
   * - ``u_rotate.g_sample[0]``
     - 2007
     - 256
     - 299.5
     - 0.445
     - 0.623
     - 1.068
     - 17.0%
   * - ``u_rotate.g_sample[1]``
     - 1954
     - 256
     - 297.4
     - 0.443
     - 0.622
     - 1.065
     - 17.0%
   * - ``u_rotate.g_sample[2]``
     - 1967
     - 256
     - 298.1
     - 0.444
     - 0.624
     - 1.068
     - 17.0%
   * - ``u_rotate.g_sample[3]``
     - 1968
     - 256
     - 299.9
     - 0.443
     - 0.640
     - 1.083
     - 17.3%
   * - ``u_sums``
     - 728
     - 188
     - 128.3
     - 0.296
     - 0.186
     - 0.482
     - 7.7%
   * - port registers
     - 451
     - 213
     - 99.1
     - 0.437
     - 0.045
     - 0.482
     - 7.7%
   * - clock tree
     - 54
     -
     - 14.3
     -
     - 0.775
     - 0.775
     - 12.4%
   * - divider paths
     - 2
     -
     - 0.1
     -
     - 0.001
     - 0.001
     - 0.0%
   * - port buffers
     - 231
     -
     - 20.0
     -
     - 0.046
     - 0.046
     - 0.7%
   * - hold buffers
     - 189
     -
     - 11.7
     -
     - 0.023
     - 0.023
     - 0.4%
   * - scan lockup latches
     - 1
     - 1
     - 0.2
     - < 0.001
     -
     - < 0.001
     - 0.0%
   * - output ports
     - 115
     -
     - 5.0
     -
     - 0.055
     - 0.055
     - 0.9%
   * - logic shared between units
     - 281
     -
     - 24.4
     -
     - 0.100
     - 0.100
     - 1.6%
   * - spare cells
     - 156
     - 12
     - 13.8
     - < 0.001
     - < 0.001
     - < 0.001
     - 0.0%
   * - own cells
     - 10126
     - 1450
     - 1517.4
     -
     -
     - 6.271
     - 100%

Unnamed cells and repair buffers go with the unit of the registers, macros or output ports that their outputs
reach, and count as shared logic where they reach more than one unit. 39074 fill and tap cells carry no power
and are left out.

.. list-table:: Banks of the generate blocks of ``svr_lane`` (mW, registers and the logic that feeds them)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Bank
     - ``u_rotate.g_sample[0]``
     - ``u_rotate.g_sample[1]``
     - ``u_rotate.g_sample[2]``
     - ``u_rotate.g_sample[3]``
     - Total
   * - coefficient copies
     - 0.108
     - 0.108
     - 0.108
     - 0.108
     - 0.433
   * - products
     - 0.802
     - 0.800
     - 0.801
     - 0.819
     - 3.222
   * - sums
     - 0.113
     - 0.112
     - 0.112
     - 0.111
     - 0.448
   * - fields
     - 0.044
     - 0.045
     - 0.047
     - 0.045
     - 0.181
   * - shared within the unit
     - < 0.001
     - < 0.001
     - < 0.001
     - < 0.001
     - < 0.001
   * - total
     - 1.068
     - 1.065
     - 1.068
     - 1.083
     - 4.284

.. list-table:: Registers of ``svr_lane`` by cell
   :header-rows: 1
   :widths: 30 10 12 10 12 13 13

   * - Cell
     - Drive
     - Threshold
     - Count
     - Area (um2)
     - Power (mW)
     - Clock pin (mW)
   * - ``SDFHx1_ASAP7_75t_R``
     - x1
     - RVT
     - 1091
     - 397.67
     - 1.910
     - 1.219
   * - ``SDFHx1_ASAP7_75t_L``
     - x1
     - LVT
     - 258
     - 94.04
     - 0.338
     - 0.261
   * - ``SDFHx1_ASAP7_75t_SL``
     - x1
     - SLVT
     - 66
     - 24.06
     - 0.169
     - 0.086
   * - ``SDFHx2_ASAP7_75t_SL``
     - x2
     - SLVT
     - 19
     - 7.20
     - 0.059
     - 0.025
   * - ``SDFHx4_ASAP7_75t_SL``
     - x4
     - SLVT
     - 7
     - 3.16
     - 0.032
     - 0.014
   * - ``SDFHx2_ASAP7_75t_R``
     - x2
     - RVT
     - 6
     - 2.27
     - 0.011
     - 0.007
   * - ``SDFHx4_ASAP7_75t_L``
     - x4
     - LVT
     - 1
     - 0.45
     - 0.006
     - 0.002
   * - ``SDFHx3_ASAP7_75t_SL``
     - x3
     - SLVT
     - 1
     - 0.39
     - 0.005
     - 0.001
   * - ``DLLx1_ASAP7_75t_R``
     - x1
     - RVT
     - 1
     - 0.22
     - < 0.001
     - < 0.001
   * - registers
     -
     -
     - 1450
     - 529.47
     - 2.530
     - 1.615

.. list-table:: Register banks of ``svr_lane`` that hold over half the cycles
   :header-rows: 1
   :widths: 36 11 13 13 12 15

   * - Bank
     - Registers
     - Power (mW)
     - Clock pins (mW)
     - Holds
     - Gate could save (mW)
   * - ``u_rotate.g_sample[1].coef``
     - 84
     - 0.108
     - 0.100
     - 96.7%
     - 0.096
   * - ``u_rotate.g_sample[0].coef``
     - 84
     - 0.108
     - 0.100
     - 96.7%
     - 0.096
   * - ``u_rotate.g_sample[2].coef``
     - 84
     - 0.108
     - 0.099
     - 96.7%
     - 0.096
   * - ``u_rotate.g_sample[3].coef``
     - 84
     - 0.108
     - 0.099
     - 96.7%
     - 0.096
   * - ``coef``
     - 84
     - 0.104
     - 0.097
     - 96.7%
     - 0.094
   * - ``sample_data``
     - 128
     - 0.333
     - 0.166
     - 56.0%
     - 0.093
   * - ``u_rotate.g_sample[0].product``
     - 132
     - 0.256
     - 0.148
     - 61.7%
     - 0.091
   * - ``u_rotate.g_sample[2].product``
     - 132
     - 0.254
     - 0.148
     - 61.7%
     - 0.091
   * - ``u_rotate.g_sample[3].product``
     - 132
     - 0.254
     - 0.148
     - 61.7%
     - 0.091
   * - ``u_rotate.g_sample[1].product``
     - 132
     - 0.253
     - 0.148
     - 61.5%
     - 0.091
   * - ``u_sums.window``
     - 48
     - 0.083
     - 0.053
     - 67.3%
     - 0.036
   * - ``u_sums.total``
     - 48
     - 0.097
     - 0.054
     - 57.1%
     - 0.031
   * - ``u_sums.cycle_sum``
     - 40
     - 0.086
     - 0.045
     - 57.2%
     - 0.026
   * - ``u_rotate.g_sample[0].total_q``
     - 12
     - 0.025
     - 0.013
     - 52.7%
     - 0.007
   * - ``u_rotate.g_sample[2].total_q``
     - 12
     - 0.025
     - 0.013
     - 51.7%
     - 0.007
   * - 32 more banks
     - 188
     - 0.296
     - 0.168
     -
     - 0.095
   * - banks holding over half the cycles
     - 1424
     - 2.496
     - 1.599
     -
     - 1.138

A bank holds in a cycle when its outputs keep their value at the clock edge, so the share is one less the
output transitions per rising clock edge. A gate could save at most the clock pin power of the cycles in which
the bank holds, less the gate's own power. 47 of 49 banks (1424 registers) hold in over half the cycles, and 2
banks (14 registers) change more often. 12 registers have no clock activity and are left out (such as
``spare_0_flop``).

``svr_top``
-----------

.. list-table:: Terms of ``svr_top`` (mW)
   :header-rows: 1
   :widths: 46 12 22 20

   * - Term
     - Count
     - Each
     - Total
   * - ``svr_lane`` macros (each at its own sign-off power)
     - 4
     - 6.271
     - 25.086
   * - ``fakeregfile_64x64`` macros (view at TT and the allowance)
     - 16
     - 1.680 + 2.000
     - 58.883
   * - own cells
     - 26745
     -
     - 6.288
   * - sum
     -
     -
     - 90.257
   * - sign-off's power_mw
     -
     -
     - 90.257

.. list-table:: Sign-off's groups of ``svr_top`` (report.json)
   :header-rows: 1
   :widths: 50 25 25

   * - Group
     - mW
     - Share
   * - clock network cells
     - 1.239
     - 1.4%
   * - registers
     - 1.695
     - 1.9%
   * - combinational cells
     - 3.354
     - 3.7%
   * - macros
     - 83.969
     - 93.0%
   * - power_mw
     - 90.257
     - 100%

.. list-table:: Kinds of power of ``svr_top`` (report.json)
   :header-rows: 1
   :widths: 50 25 25

   * - Kind
     - mW
     - Share
   * - internal
     - 27.751
     - 30.7%
   * - switching
     - 3.323
     - 3.7%
   * - leakage
     - 2.097
     - 2.3%
   * - fixed figures (lanes and allowances)
     - 57.086
     - 63.2%

``svr_top`` has no pads.

.. list-table:: Clock network of ``svr_top``
   :header-rows: 1
   :widths: 46 16 18 20

   * - Part
     - Count
     - Area (um2)
     - mW
   * - tree buffers
     - 106
     - 28.75
     - 0.803
   * - clock gates
     - 32
     - 22.39
     - 0.203
   * - clock muxes and buffers of the RTL
     - 5
     - 0.69
     - 0.007
   * - balancing delay cells
     - 16
     - 1.31
     - 0.019
   * - divider paths
     - 16
     - 1.84
     - 0.022
   * - register clock pins (internal power)
     - 1935 pins
     -
     - 1.151
   * - clock wire (696.6 fF)
     - 159 nets
     -
     - 0.208
   * - clock network
     -
     - 54.98
     - 2.412

The cells on the clock nets and their wire make up sign-off's clock group (1.239 mW). The clock pins and the
divider paths are counted in its register and combinational groups. On the 88 registers whose other pins are
static, the clock pin power (0.0503 mW) agrees with sign-off's internal power of those registers within 0.01%.
The switching power of the clock nets recomputed from the parasitics (0.7161 mW) agrees with sign-off's within
0.01%. The wire of the clock ports' own nets (``clk_fabric``, ``clk_sample``, 0.002 mW) has no driving cell,
so sign-off counts it nowhere and the table leaves it out.

.. list-table:: Own cells of ``svr_top`` by unit
   :header-rows: 1
   :widths: 26 9 10 11 11 11 11 11

   * - Unit
     - Cells
     - Registers
     - Area (um2)
     - Registers (mW)
     - Other cells (mW)
     - Total (mW)
     - Share
   * - ``u_clocks``
     - 148
     - 46
     - 25.0
     - 0.069
     - 0.032
     - 0.101
     - 1.6%
   * - ``u_framer``
     - 3326
     - 1333
     - 672.0
     - 1.335
     - 0.857
     - 2.193
     - 34.9%
   * - ``u_regbank``
     - 314
     - 111
     - 58.5
     - 0.078
     - < 0.001
     - 0.078
     - 1.2%
   * - ``u_tracker``
     - 17206
     - 444
     - 2245.3
     - 0.211
     - 1.463
     - 1.675
     - 26.6%
   * - clock tree
     - 106
     -
     - 28.8
     -
     - 1.005
     - 1.005
     - 16.0%
   * - SRAM clock gates
     - 32
     -
     - 22.4
     -
     - 0.205
     - 0.205
     - 3.3%
   * - clock delay cells
     - 16
     -
     - 1.3
     -
     - 0.020
     - 0.020
     - 0.3%
   * - divider paths
     - 8
     -
     - 0.6
     -
     - 0.013
     - 0.013
     - 0.2%
   * - port buffers
     - 2121
     -
     - 138.5
     -
     - 0.337
     - 0.337
     - 5.4%
   * - hold buffers
     - 1054
     -
     - 75.3
     -
     - 0.497
     - 0.497
     - 7.9%
   * - scan lockup latches
     - 10
     - 3
     - 1.2
     - 0.001
     - 0.002
     - 0.003
     - 0.0%
   * - lane inputs
     - 465
     -
     - 31.2
     -
     - 0.039
     - 0.039
     - 0.6%
   * - output ports
     - 112
     -
     - 9.3
     -
     - 0.011
     - 0.011
     - 0.2%
   * - logic shared between units
     - 1203
     -
     - 57.1
     -
     - 0.112
     - 0.112
     - 1.8%
   * - spare cells
     - 624
     - 48
     - 55.3
     - < 0.001
     - < 0.001
     - < 0.001
     - 0.0%
   * - own cells
     - 26745
     - 1985
     - 3421.7
     -
     -
     - 6.288
     - 100%

Unnamed cells and repair buffers go with the unit of the registers, macros or output ports that their outputs
reach, and count as shared logic where they reach more than one unit. 168517 fill and tap cells carry no power
and are left out.

.. list-table:: Registers of ``svr_top`` by cell
   :header-rows: 1
   :widths: 30 10 12 10 12 13 13

   * - Cell
     - Drive
     - Threshold
     - Count
     - Area (um2)
     - Power (mW)
     - Clock pin (mW)
   * - ``SDFHx1_ASAP7_75t_R``
     - x1
     - RVT
     - 1903
     - 693.64
     - 1.643
     - 1.124
   * - ``SDFHx1_ASAP7_75t_L``
     - x1
     - LVT
     - 40
     - 14.58
     - 0.022
     - 0.014
   * - ``SDFHx1_ASAP7_75t_SL``
     - x1
     - SLVT
     - 33
     - 12.03
     - 0.019
     - 0.011
   * - ``SDFHx2_ASAP7_75t_R``
     - x2
     - RVT
     - 3
     - 1.14
     - 0.007
     - 0.002
   * - ``DFFHQNx1_ASAP7_75t_R``
     - x1
     - RVT
     - 2
     - 0.58
     - 0.002
     - 0.002
   * - ``DLLx1_ASAP7_75t_R``
     - x1
     - RVT
     - 3
     - 0.66
     - 0.001
     - 0.001
   * - ``SDFHx2_ASAP7_75t_L``
     - x2
     - LVT
     - 1
     - 0.38
     - < 0.001
     - < 0.001
   * - registers
     -
     -
     - 1985
     - 723.01
     - 1.695
     - 1.154

.. list-table:: Register banks of ``svr_top`` that hold over half the cycles
   :header-rows: 1
   :widths: 36 11 13 13 12 15

   * - Bank
     - Registers
     - Power (mW)
     - Clock pins (mW)
     - Holds
     - Gate could save (mW)
   * - ``u_framer.blk_data``
     - 1024
     - 0.770
     - 0.561
     - 76.6%
     - 0.430
   * - ``u_framer.input_data``
     - 256
     - 0.501
     - 0.284
     - 53.5%
     - 0.152
   * - ``u_tracker.coef_data``
     - 84
     - 0.031
     - 0.024
     - 86.9%
     - 0.021
   * - ``u_regbank.power_floor``
     - 15
     - 0.018
     - 0.018
     - 100.0%
     - 0.018
   * - ``u_regbank.gain``
     - 8
     - 0.010
     - 0.010
     - 100.0%
     - 0.010
   * - ``u_clocks.reset_history``
     - 8
     - 0.010
     - 0.010
     - 99.9%
     - 0.010
   * - ``u_tracker.input_s0``
     - 48
     - 0.023
     - 0.013
     - 66.1%
     - 0.009
   * - ``u_tracker.input_s2``
     - 48
     - 0.026
     - 0.013
     - 60.1%
     - 0.008
   * - ``u_tracker.input_s3``
     - 48
     - 0.025
     - 0.013
     - 58.5%
     - 0.008
   * - ``u_tracker.input_s1``
     - 48
     - 0.026
     - 0.013
     - 58.3%
     - 0.008
   * - ``u_regbank.fabric_floor``
     - 15
     - 0.007
     - 0.007
     - 100.0%
     - 0.007
   * - ``u_regbank.hold_floor``
     - 15
     - 0.007
     - 0.007
     - 100.0%
     - 0.007
   * - ``u_framer.write_cycle``
     - 8
     - 0.013
     - 0.009
     - 75.5%
     - 0.007
   * - ``u_regbank.data_address``
     - 10
     - 0.005
     - 0.005
     - 100.0%
     - 0.005
   * - ``u_clocks.blank_count``
     - 4
     - 0.005
     - 0.005
     - 99.9%
     - 0.005
   * - 84 more banks
     - 295
     - 0.207
     - 0.156
     -
     - 0.134
   * - banks holding over half the cycles
     - 1934
     - 1.684
     - 1.150
     -
     - 0.838

A bank holds in a cycle when its outputs keep their value at the clock edge, so the share is one less the
output transitions per rising clock edge. A gate could save at most the clock pin power of the cycles in which
the bank holds, less the gate's own power. 99 of 101 banks (1934 registers) hold in over half the cycles, and
2 banks (3 registers) change more often. 48 registers have no clock activity and are left out (such as
``spare_0_flop``).

``svr_lane_1g2``
----------------

.. list-table:: Sign-off's groups of ``svr_lane_1g2`` (report.json)
   :header-rows: 1
   :widths: 50 25 25

   * - Group
     - mW
     - Share
   * - clock network cells
     - 0.892
     - 11.5%
   * - registers
     - 3.125
     - 40.1%
   * - combinational cells
     - 3.769
     - 48.4%
   * - power_mw
     - 7.786
     - 100%

.. list-table:: Kinds of power of ``svr_lane_1g2`` (report.json)
   :header-rows: 1
   :widths: 50 25 25

   * - Kind
     - mW
     - Share
   * - internal
     - 4.675
     - 60.0%
   * - switching
     - 3.095
     - 39.8%
   * - leakage
     - 0.016
     - 0.2%

``svr_lane_1g2`` has no macros and no pads.

.. list-table:: Clock network of ``svr_lane_1g2``
   :header-rows: 1
   :widths: 46 16 18 20

   * - Part
     - Count
     - Area (um2)
     - mW
   * - tree buffers
     - 59
     - 11.78
     - 0.753
   * - clock muxes and buffers of the RTL
     - 1
     - 0.15
     - 0.001
   * - divider paths
     - 6
     - 0.82
     - 0.008
   * - register clock pins (internal power)
     - 1437 pins
     -
     - 1.972
   * - clock wire (248.8 fF)
     - 60 nets
     -
     - 0.138
   * - clock network
     -
     - 12.74
     - 2.872

The cells on the clock nets and their wire make up sign-off's clock group (0.892 mW). The clock pins and the
divider paths are counted in its register and combinational groups. ``svr_lane_1g2`` has no clock gates and no
balancing delay cells. On the 6 registers whose other pins are static, the clock pin power (0.0089 mW) agrees
with sign-off's internal power of those registers within 0.01%. The switching power of the clock nets
recomputed from the parasitics (0.5788 mW) agrees with sign-off's within 0.01%. The wire of the clock ports'
own nets (``clk_sample``, 0.001 mW) has no driving cell, so sign-off counts it nowhere and the table leaves it
out.

.. list-table:: Own cells of ``svr_lane_1g2`` by unit
   :header-rows: 1
   :widths: 26 9 10 11 11 11 11 11

   * - Unit
     - Cells
     - Registers
     - Area (um2)
     - Registers (mW)
     - Other cells (mW)
     - Total (mW)
     - Share
   * - ``u_clocks``
     - 17
     - 9
     - 4.2
     - 0.022
     - 0.003
     - 0.024
     - 0.3%
   * - ``u_rotate``
     - 5
     - 3
     - 1.3
     - 0.004
     - < 0.001
     - 0.004
     - 0.1%
   * - ``u_rotate.g_sample[0]``
     - 2134
     - 256
     - 310.6
     - 0.538
     - 0.795
     - 1.333
     - 17.1%
   * - ``u_rotate.g_sample[1]``
     - 2132
     - 256
     - 313.2
     - 0.545
     - 0.805
     - 1.349
     - 17.3%
   * - ``u_rotate.g_sample[2]``
     - 2103
     - 256
     - 308.9
     - 0.539
     - 0.793
     - 1.332
     - 17.1%
   * - ``u_rotate.g_sample[3]``
     - 2091
     - 256
     - 308.7
     - 0.538
     - 0.785
     - 1.322
     - 17.0%
   * - ``u_sums``
     - 762
     - 188
     - 131.2
     - 0.361
     - 0.247
     - 0.608
     - 7.8%
   * - port registers
     - 436
     - 213
     - 100.3
     - 0.578
     - 0.058
     - 0.636
     - 8.2%
   * - clock tree
     - 59
     -
     - 11.8
     -
     - 0.891
     - 0.891
     - 11.4%
   * - divider paths
     - 2
     -
     - 0.1
     -
     - 0.001
     - 0.001
     - 0.0%
   * - port buffers
     - 231
     -
     - 19.6
     -
     - 0.055
     - 0.055
     - 0.7%
   * - hold buffers
     - 228
     -
     - 13.8
     -
     - 0.042
     - 0.042
     - 0.5%
   * - scan lockup latches
     - 1
     - 1
     - 0.2
     - 0.001
     -
     - 0.001
     - 0.0%
   * - output ports
     - 115
     -
     - 5.8
     -
     - 0.066
     - 0.066
     - 0.8%
   * - logic shared between units
     - 300
     -
     - 26.1
     -
     - 0.121
     - 0.121
     - 1.6%
   * - spare cells
     - 156
     - 12
     - 13.8
     - < 0.001
     - < 0.001
     - < 0.001
     - 0.0%
   * - own cells
     - 10772
     - 1450
     - 1569.5
     -
     -
     - 7.786
     - 100%

Unnamed cells and repair buffers go with the unit of the registers, macros or output ports that their outputs
reach, and count as shared logic where they reach more than one unit. 40917 fill and tap cells carry no power
and are left out.

.. list-table:: Banks of the generate blocks of ``svr_lane_1g2`` (mW, registers and the logic that feeds them)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Bank
     - ``u_rotate.g_sample[0]``
     - ``u_rotate.g_sample[1]``
     - ``u_rotate.g_sample[2]``
     - ``u_rotate.g_sample[3]``
     - Total
   * - coefficient copies
     - 0.131
     - 0.131
     - 0.131
     - 0.132
     - 0.525
   * - products
     - 1.003
     - 1.015
     - 1.001
     - 0.989
     - 4.009
   * - sums
     - 0.144
     - 0.147
     - 0.146
     - 0.147
     - 0.584
   * - fields
     - 0.055
     - 0.056
     - 0.054
     - 0.054
     - 0.219
   * - shared within the unit
     - < 0.001
     - < 0.001
     - < 0.001
     - < 0.001
     - < 0.001
   * - total
     - 1.333
     - 1.349
     - 1.332
     - 1.322
     - 5.337

.. list-table:: Registers of ``svr_lane_1g2`` by cell
   :header-rows: 1
   :widths: 30 10 12 10 12 13 13

   * - Cell
     - Drive
     - Threshold
     - Count
     - Area (um2)
     - Power (mW)
     - Clock pin (mW)
   * - ``SDFHx1_ASAP7_75t_R``
     - x1
     - RVT
     - 855
     - 311.65
     - 1.835
     - 1.138
   * - ``SDFHx1_ASAP7_75t_L``
     - x1
     - LVT
     - 441
     - 160.74
     - 0.827
     - 0.606
   * - ``SDFHx4_ASAP7_75t_SL``
     - x4
     - SLVT
     - 30
     - 13.56
     - 0.163
     - 0.072
   * - ``SDFHx1_ASAP7_75t_SL``
     - x1
     - SLVT
     - 54
     - 19.68
     - 0.150
     - 0.084
   * - ``SDFHx2_ASAP7_75t_SL``
     - x2
     - SLVT
     - 28
     - 10.61
     - 0.104
     - 0.044
   * - ``SDFHx2_ASAP7_75t_L``
     - x2
     - LVT
     - 29
     - 10.99
     - 0.023
     - 0.013
   * - ``SDFHx2_ASAP7_75t_R``
     - x2
     - RVT
     - 11
     - 4.17
     - 0.021
     - 0.015
   * - ``SDFHx3_ASAP7_75t_R``
     - x3
     - RVT
     - 1
     - 0.39
     - 0.001
     - 0.001
   * - ``DLLx1_ASAP7_75t_R``
     - x1
     - RVT
     - 1
     - 0.22
     - 0.001
     - < 0.001
   * - registers
     -
     -
     - 1450
     - 532.02
     - 3.125
     - 1.975

.. list-table:: Register banks of ``svr_lane_1g2`` that hold over half the cycles
   :header-rows: 1
   :widths: 36 11 13 13 12 15

   * - Bank
     - Registers
     - Power (mW)
     - Clock pins (mW)
     - Holds
     - Gate could save (mW)
   * - ``sample_data``
     - 128
     - 0.449
     - 0.218
     - 56.0%
     - 0.122
   * - ``u_rotate.g_sample[0].coef``
     - 84
     - 0.131
     - 0.121
     - 96.7%
     - 0.117
   * - ``u_rotate.g_sample[3].coef``
     - 84
     - 0.132
     - 0.121
     - 96.7%
     - 0.117
   * - ``u_rotate.g_sample[1].coef``
     - 84
     - 0.131
     - 0.121
     - 96.7%
     - 0.117
   * - ``u_rotate.g_sample[2].coef``
     - 84
     - 0.131
     - 0.121
     - 96.7%
     - 0.117
   * - ``coef``
     - 84
     - 0.127
     - 0.120
     - 96.7%
     - 0.116
   * - ``u_rotate.g_sample[2].product``
     - 132
     - 0.309
     - 0.179
     - 61.7%
     - 0.111
   * - ``u_rotate.g_sample[0].product``
     - 132
     - 0.308
     - 0.179
     - 61.7%
     - 0.111
   * - ``u_rotate.g_sample[3].product``
     - 132
     - 0.307
     - 0.179
     - 61.7%
     - 0.110
   * - ``u_rotate.g_sample[1].product``
     - 132
     - 0.312
     - 0.179
     - 61.5%
     - 0.110
   * - ``u_sums.window``
     - 48
     - 0.099
     - 0.064
     - 67.3%
     - 0.043
   * - ``u_sums.total``
     - 48
     - 0.119
     - 0.065
     - 57.1%
     - 0.037
   * - ``u_sums.cycle_sum``
     - 40
     - 0.105
     - 0.054
     - 57.2%
     - 0.031
   * - ``u_rotate.g_sample[0].total_q``
     - 12
     - 0.030
     - 0.016
     - 52.7%
     - 0.008
   * - ``u_rotate.g_sample[2].total_q``
     - 12
     - 0.031
     - 0.016
     - 51.7%
     - 0.008
   * - 31 more banks
     - 187
     - 0.360
     - 0.202
     -
     - 0.115
   * - banks holding over half the cycles
     - 1423
     - 3.082
     - 1.955
     -
     - 1.390

A bank holds in a cycle when its outputs keep their value at the clock edge, so the share is one less the
output transitions per rising clock edge. A gate could save at most the clock pin power of the cycles in which
the bank holds, less the gate's own power. 46 of 49 banks (1423 registers) hold in over half the cycles, and 3
banks (15 registers) change more often. 12 registers have no clock activity and are left out (such as
``spare_0_flop``).

``svr_top_1g2``
---------------

.. list-table:: Terms of ``svr_top_1g2`` (mW)
   :header-rows: 1
   :widths: 46 12 22 20

   * - Term
     - Count
     - Each
     - Total
   * - ``svr_lane`` macros (each at its own sign-off power)
     - 4
     - 7.786
     - 31.146
   * - ``fakeregfile_64x64`` macros (view at TT and the allowance)
     - 16
     - 1.993 + 2.000
     - 63.890
   * - own cells
     - 29396
     -
     - 8.390
   * - sum
     -
     -
     - 103.426
   * - sign-off's power_mw
     -
     -
     - 103.426

.. list-table:: Sign-off's groups of ``svr_top_1g2`` (report.json)
   :header-rows: 1
   :widths: 50 25 25

   * - Group
     - mW
     - Share
   * - clock network cells
     - 1.540
     - 1.5%
   * - registers
     - 2.258
     - 2.2%
   * - combinational cells
     - 4.591
     - 4.4%
   * - macros
     - 95.036
     - 91.9%
   * - power_mw
     - 103.426
     - 100%

.. list-table:: Kinds of power of ``svr_top_1g2`` (report.json)
   :header-rows: 1
   :widths: 50 25 25

   * - Kind
     - mW
     - Share
   * - internal
     - 33.971
     - 32.8%
   * - switching
     - 4.186
     - 4.0%
   * - leakage
     - 2.123
     - 2.1%
   * - fixed figures (lanes and allowances)
     - 63.146
     - 61.1%

``svr_top_1g2`` has no pads.

.. list-table:: Clock network of ``svr_top_1g2``
   :header-rows: 1
   :widths: 46 16 18 20

   * - Part
     - Count
     - Area (um2)
     - mW
   * - tree buffers
     - 143
     - 32.43
     - 1.019
   * - clock gates
     - 32
     - 22.39
     - 0.233
   * - clock muxes and buffers of the RTL
     - 5
     - 0.69
     - 0.008
   * - balancing delay cells
     - 15
     - 1.27
     - 0.019
   * - divider paths
     - 19
     - 2.26
     - 0.024
   * - register clock pins (internal power)
     - 1947 pins
     -
     - 1.461
   * - clock wire (691.3 fF)
     - 195 nets
     -
     - 0.261
   * - clock network
     -
     - 59.03
     - 3.026

The cells on the clock nets and their wire make up sign-off's clock group (1.540 mW). The clock pins and the
divider paths are counted in its register and combinational groups. On the 85 registers whose other pins are
static, the clock pin power (0.0580 mW) agrees with sign-off's internal power of those registers within 0.01%.
The switching power of the clock nets recomputed from the parasitics (0.8892 mW) agrees with sign-off's within
0.01%. The wire of the clock ports' own nets (``clk_fabric``, ``clk_sample``, 0.002 mW) has no driving cell,
so sign-off counts it nowhere and the table leaves it out.

.. list-table:: Own cells of ``svr_top_1g2`` by unit
   :header-rows: 1
   :widths: 26 9 10 11 11 11 11 11

   * - Unit
     - Cells
     - Registers
     - Area (um2)
     - Registers (mW)
     - Other cells (mW)
     - Total (mW)
     - Share
   * - ``u_clocks``
     - 170
     - 58
     - 32.6
     - 0.114
     - 0.026
     - 0.140
     - 1.7%
   * - ``u_framer``
     - 3400
     - 1333
     - 721.0
     - 1.719
     - 1.290
     - 3.009
     - 35.9%
   * - ``u_regbank``
     - 317
     - 111
     - 62.4
     - 0.097
     - < 0.001
     - 0.097
     - 1.2%
   * - ``u_tracker``
     - 19606
     - 444
     - 2596.1
     - 0.327
     - 1.987
     - 2.314
     - 27.6%
   * - clock tree
     - 143
     -
     - 32.4
     -
     - 1.274
     - 1.274
     - 15.2%
   * - SRAM clock gates
     - 32
     -
     - 22.4
     -
     - 0.236
     - 0.236
     - 2.8%
   * - clock delay cells
     - 15
     -
     - 1.3
     -
     - 0.020
     - 0.020
     - 0.2%
   * - divider paths
     - 8
     -
     - 0.6
     -
     - 0.011
     - 0.011
     - 0.1%
   * - port buffers
     - 2124
     -
     - 139.8
     -
     - 0.424
     - 0.424
     - 5.1%
   * - hold buffers
     - 1154
     -
     - 76.1
     -
     - 0.650
     - 0.650
     - 7.7%
   * - scan lockup latches
     - 4
     - 3
     - 0.8
     - 0.001
     - < 0.001
     - 0.002
     - 0.0%
   * - lane inputs
     - 479
     -
     - 40.9
     -
     - 0.052
     - 0.052
     - 0.6%
   * - output ports
     - 116
     -
     - 13.2
     -
     - 0.010
     - 0.010
     - 0.1%
   * - logic shared between units
     - 1204
     -
     - 75.6
     -
     - 0.151
     - 0.151
     - 1.8%
   * - spare cells
     - 624
     - 48
     - 55.3
     - < 0.001
     - < 0.001
     - < 0.001
     - 0.0%
   * - own cells
     - 29396
     - 1997
     - 3870.5
     -
     -
     - 8.390
     - 100%

Unnamed cells and repair buffers go with the unit of the registers, macros or output ports that their outputs
reach, and count as shared logic where they reach more than one unit. 166948 fill and tap cells carry no power
and are left out.

.. list-table:: Registers of ``svr_top_1g2`` by cell
   :header-rows: 1
   :widths: 30 10 12 10 12 13 13

   * - Cell
     - Drive
     - Threshold
     - Count
     - Area (um2)
     - Power (mW)
     - Clock pin (mW)
   * - ``SDFHx1_ASAP7_75t_R``
     - x1
     - RVT
     - 1380
     - 503.01
     - 1.435
     - 0.989
   * - ``SDFHx2_ASAP7_75t_R``
     - x2
     - RVT
     - 280
     - 106.14
     - 0.427
     - 0.235
   * - ``SDFHx4_ASAP7_75t_R``
     - x4
     - RVT
     - 232
     - 104.86
     - 0.308
     - 0.187
   * - ``SDFHx4_ASAP7_75t_SL``
     - x4
     - SLVT
     - 26
     - 11.75
     - 0.026
     - 0.015
   * - ``SDFHx4_ASAP7_75t_L``
     - x4
     - LVT
     - 23
     - 10.40
     - 0.025
     - 0.015
   * - ``SDFHx1_ASAP7_75t_L``
     - x1
     - LVT
     - 16
     - 5.83
     - 0.008
     - 0.006
   * - ``SDFHx1_ASAP7_75t_SL``
     - x1
     - SLVT
     - 12
     - 4.37
     - 0.008
     - 0.005
   * - ``SDFHx2_ASAP7_75t_L``
     - x2
     - LVT
     - 8
     - 3.03
     - 0.007
     - 0.004
   * - ``SDFHx2_ASAP7_75t_SL``
     - x2
     - SLVT
     - 8
     - 3.03
     - 0.005
     - 0.003
   * - ``SDFHx3_ASAP7_75t_SL``
     - x3
     - SLVT
     - 4
     - 1.57
     - 0.003
     - 0.002
   * - ``DFFHQNx1_ASAP7_75t_R``
     - x1
     - RVT
     - 2
     - 0.58
     - 0.003
     - 0.003
   * - ``SDFHx3_ASAP7_75t_L``
     - x3
     - LVT
     - 3
     - 1.18
     - 0.001
     - 0.001
   * - ``DLLx3_ASAP7_75t_R``
     - x3
     - RVT
     - 1
     - 0.25
     - 0.001
     - < 0.001
   * - ``DLLx2_ASAP7_75t_R``
     - x2
     - RVT
     - 1
     - 0.23
     - < 0.001
     - < 0.001
   * - ``DLLx1_ASAP7_75t_R``
     - x1
     - RVT
     - 1
     - 0.22
     - < 0.001
     - < 0.001
   * - registers
     -
     -
     - 1997
     - 756.47
     - 2.258
     - 1.465

.. list-table:: Register banks of ``svr_top_1g2`` that hold over half the cycles
   :header-rows: 1
   :widths: 36 11 13 13 12 15

   * - Bank
     - Registers
     - Power (mW)
     - Clock pins (mW)
     - Holds
     - Gate could save (mW)
   * - ``u_framer.blk_data``
     - 1024
     - 0.954
     - 0.679
     - 76.6%
     - 0.520
   * - ``u_framer.input_data``
     - 256
     - 0.681
     - 0.347
     - 53.5%
     - 0.185
   * - ``u_tracker.coef_data``
     - 84
     - 0.042
     - 0.033
     - 86.9%
     - 0.029
   * - ``u_regbank.power_floor``
     - 15
     - 0.024
     - 0.024
     - 100.0%
     - 0.024
   * - ``u_clocks.reset_extension``
     - 11
     - 0.017
     - 0.017
     - 99.9%
     - 0.017
   * - ``u_regbank.gain``
     - 8
     - 0.016
     - 0.016
     - 100.0%
     - 0.016
   * - ``u_tracker.input_s0``
     - 48
     - 0.033
     - 0.018
     - 66.1%
     - 0.012
   * - ``u_tracker.input_s2``
     - 48
     - 0.039
     - 0.020
     - 60.1%
     - 0.012
   * - ``u_tracker.input_s3``
     - 48
     - 0.041
     - 0.020
     - 58.5%
     - 0.012
   * - ``u_clocks.reset_history``
     - 8
     - 0.012
     - 0.012
     - 99.9%
     - 0.012
   * - ``u_tracker.input_s1``
     - 48
     - 0.042
     - 0.020
     - 58.3%
     - 0.012
   * - ``u_framer.write_cycle``
     - 8
     - 0.016
     - 0.011
     - 75.5%
     - 0.008
   * - ``u_regbank.hold_floor``
     - 15
     - 0.008
     - 0.008
     - 100.0%
     - 0.008
   * - ``u_regbank.fabric_floor``
     - 15
     - 0.007
     - 0.007
     - 100.0%
     - 0.007
   * - ``u_clocks.lane_phase_align``
     - 4
     - 0.006
     - 0.006
     - 99.9%
     - 0.006
   * - 86 more banks
     - 306
     - 0.307
     - 0.223
     -
     - 0.190
   * - banks holding over half the cycles
     - 1946
     - 2.245
     - 1.460
     -
     - 1.069

A bank holds in a cycle when its outputs keep their value at the clock edge, so the share is one less the
output transitions per rising clock edge. A gate could save at most the clock pin power of the cycles in which
the bank holds, less the gate's own power. 101 of 103 banks (1946 registers) hold in over half the cycles, and
2 banks (3 registers) change more often. 48 registers have no clock activity and are left out (such as
``spare_0_flop``).

What was not measured
---------------------

Glitch power is left out, because the activity comes from a simulation without cell delays. The
SRAMs count only with what their Liberty view states and the fixed allowance, so that term is an
estimate. Inside a top each lane counts at its own run's power with the lane bench's activity, and
is not broken down there. Only the TT corner and the workload in the func mode were read. The wire of
the nets that the clock ports drive themselves (1 to 2 uW) has no driving cell, and sign-off counts
it nowhere. The savings of a clock gate are upper bounds, which leave out the gate's own power, its
enable logic and the change to the clock tree. The split of unnamed logic among the units follows
the registers that it feeds, and the logic that feeds several units is shown as shared. The eco
configurations were not broken down, since they differ from their bases by at most 0.02 mW.
