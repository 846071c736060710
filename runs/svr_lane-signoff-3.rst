Lane margins and Stokes budget
==============================

Runs 3 and 4 of the lane's sign-off, both whole and both SIGNOFF PASS.

Run 3 followed the change of the routed hold margin from 5 to 10 ps, which covers the 4 to 6 ps that
the lane's hold paths lose in flat timing. The routed repair added 125 hold cells and took the flow's
hold from +9.8 to +11.9 ps.

Run 4 followed the change of the lane's Stokes input budget from 0.45 to 0.47 ns, which leaves the
top 70 ps for its port buffer and wires (see the top's run svr_top-signoff-6). The larger input
delay is tighter for the lane, so the lane was synthesized and laid out again, at the pinned four
threads. Its own testbench then became the lane's bench (five runs), with the top's bench as an
extra bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
     - Run 4
   * - Worst setup, SS (ps)
     - +37.9
     - +36.3
     - +36.6
   * - Worst hold (ps)
     - +9.9
     - +11.7
     - +10.5
   * - Power (mW)
     - 6.1
     - 6.1
     - 6.2
   * - Verdict
     - PASS
     - PASS
     - PASS
