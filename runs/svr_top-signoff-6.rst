Top closure
===========

Runs 6 to 8 of the top's sign-off, after the floorplan change that puts a band of rows under the
lanes, with the lane of run svr_lane-signoff-4. Run 5 had left one sign-off item open (269 Stokes
ports without a buffer) and two own checks (path skew within a clock, flat hold into the top's own
flops).

Floorplan and clock tree
------------------------

The lanes now stand eight rows (2.16 um) above the core's south edge. The four rows beyond the lanes'
halo hold one buffer for each Stokes port, under its own lane. The outline is derived with the band
and comes to 230.256 x 115.020 um (26,484 um2, 2:1, against the goal of 26,600). The channels
between the lanes are 7.2 um.

Both leads of the old tree are gone. The lanes' registers and the SRAM clock pins meet the top's
registers, and hold repair puts delay cells on the data side, beside the SRAM pins and in the band.
After the tree the groups meet within 13 ps at SS::

    ss       lanes               mean   375.6 least   375.0 largest   376.1 spread    1.1
    ss       clk_sample          mean   373.5 least   371.8 largest   376.4 spread    4.6
    ss       write_gates         mean   375.2 least   372.4 largest   376.8 spread    4.4
    ss       clk_quarter         mean   373.0 least   371.3 largest   374.8 spread    3.5

Flat timing
-----------

Flat timing now includes the Stokes crossing, and reports the delay from each Stokes port to the
first pin inside its lane. Where shift hold at FF needs it (0 ns minimum input delay), the port
buffer is a delay cell, and that delay reached 59 ps at SS against the 50 ps that the lane's budget
had left beyond the die's 0.40 ns. Setup on these paths has 260 ps to spare, so the lane's Stokes
budget is now 0.47 ns, which is tighter for the lane, and the lane was built and signed off again.

The first routed top of this floorplan met hold alone (+14 ps in shift at SS) but missed flat hold
by 1.1 ps (``ahb_hwdata[6]`` to ``u_regbank.fabric_floor[6]``, shift SS). The port budgets count
from the mean register arrival, and in flat timing that is a lane register, whose early latency
comes about 17 ps before the top's own on the unshared branch through the lanes' trees. The flow
now repairs the AHB, scan and reset inputs in shift against a minimum delay of -20 ps, and the AHB
inputs take a delay cell as their port buffer. The worst flat hold is then +10 ps.

Run 6, with only the layout and timing checks, found one slew miss at SS: a hold cell that the
routed repair had put on a write-data net shared by three SRAMs (``hold39109``, 440 ps against
320). Electrical repair now runs again after every hold repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 7
   * - Worst setup, SS (ps)
     - +14.4
     - +57.6
   * - Worst hold, all modes and corners (ps)
     - +7.1
     - +9.4
   * - Stokes port buffers
     - 269 missing
     - all present
   * - Path skew within ``clk_sample`` / ``clk_half``, SS (ps)
     - 100.8 / 102.1
     - 30.7 / 6.8
   * - Sample-to-divided skew, worst lane, SS (ps)
     - -91
     - -42.1
   * - Flat timing, worst hold (ps)
     - -37
     - +10
   * - Static drop (%)
     - 1.66
     - 1.76
   * - Power (mW)
     - 89.5
     - 89.8
   * - Verdict
     - OPEN (electrical)
     - every check run passed but for the stale pending row of electrical (function checks, goals
       and faults left out)

Run 7 left the function checks out while the testbench was being extended. Run 8, the whole run on
the same layout with the record written, passed every check but one planted fault: the targets
check of the fault's clean copy found no log of the bench's loop run, which a copy does not hold,
and the fault's line named the old track count. The fault now reads a committed excerpt of that log
and the count of 3,598 tracks. Run 9, a whole run at the release bars on the same layout, gave
SIGNOFF PASS with 31 checks passed, faults 8 of 8 and the record 17 of 17.
