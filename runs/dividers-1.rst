Dividers in phase on the RTL and the final netlists
===================================================

The six dividers (the top's /2 and /4 and the /4 of each lane) were simulated in four states with
``make dividers``, once on the RTL and once on the final netlists of both levels: the top's routed
netlist with the lanes' final netlist in its four lane instances, the kit's cell models without
delays and the project's model of the register-file macro. Registers start unknown. Both resets are
applied at their minimum length (``rst_sample_n`` low for 12 sample cycles, ``ahb_hresetn`` for 4
fabric cycles), and the bench watches the six divider outputs at the clock mux cells, whose names
the netlists keep.

The run fails on any unknown divider output from the third edge after the release, on a lane /4
that differs from the top's /4, on a /4 rise without a /2 rise, on a shortened /4 cycle, and on a
phase other than the one that the release or the last realignment sets. Seven realignments written
over AHB-Lite were taken at each of the four /4 counts and held the dividers for 0, 1, 2 and 3
edges. The minimum reset was then entered again at each /4 count.

.. list-table::
   :header-rows: 1

   * - View
     - Cells
     - Sample edges checked
     - Result
   * - RTL
     - not counted
     - 892
     - PASS
   * - final netlists
     - 9,815 per lane, 25,380 at the top, fill and taps aside
     - 892
     - PASS

Lines of the netlist run (full output in ``runs/excerpts/dividers.txt``)::

    7 realignments, written at /4 counts 0 to 3: 1 1 4 1, holds of 0 to 3 edges: 1 4 1 1
    779.0 ns: dividers in phase after a reset entered at /4 count 3
    982.9 ns: 892 sample edges checked, 0 failures
    dividers PASS

The check was seen to fail twice. With the lane divider's divider reset removed from the RTL
(``tests/faults/lane_divider_unforced.patch``), every lane /4 stayed unknown after power-up and the
RTL run failed from edge 3. With the D input of the lane's ``phase_align`` pin register tied low in
a copy of the lane netlist, the netlist run failed in the same way while the RTL run passed. A
missing netlist gives a FAIL line of its own.

The netlists are those of the signed-off layouts (runs svr_lane-signoff-4 and svr_top-signoff-9),
and the target runs again with the own checks on every rebuild.
The simulation has no delays, so it says nothing about timing. On the netlists the hold of each
realignment is taken from the divider outputs, since the internal pulse has no fixed
name there. The hold rule itself is checked against the internal pulse on the RTL only, by the
four-state divider-phase simulation and by the lane bench.
