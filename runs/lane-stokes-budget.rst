Stokes input budget of the lanes' sign-off
==========================================

The specification gives the lanes' Stokes inputs the die's 0.40 ns plus 0.07 ns for the top's port
buffer and its wires (*Opaleye-SVR specification*, Floorplan and clocking, Boundary budgets), and the
lanes' functional constraints of both grades set a maximum input delay of 470 ps. The sign-off
configurations of ``svr_lane`` and ``svr_lane_1g2`` still gave ``input_ns = [0.05, 0.45]`` for
``stokes_*``. Sign-off holds a constraint's maximum input delay only to at least the configured
figure, so a lane constraint loosened to 0.46 ns would have passed although it breaks the budget.
Commit a721f0b sets ``[0.05, 0.47]`` in both configurations. No constraint, layout or RTL changed.

Both lanes were then built from an empty build folder on the configurations of a721f0b and signed
off with ``make svr_lane-signoff`` and ``make svr_lane_1g2-signoff``, side by side, in 25 minutes in
all. The check lines are in ``runs/excerpts/lane-stokes-budget.txt``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Release 1.5 (input 0.45 ns)
     - lane-stokes-1 and lane_1g2-stokes-1 (input 0.47 ns)
     - Checks
   * - ``svr_lane``
     - SIGNOFF PASS, setup +25.7 ps, hold +9.8 ps, 5.753 mW
     - SIGNOFF PASS, setup +25.7 ps, hold +9.8 ps, 5.753 mW
     - 28 passed, lock and record included; ``sdc`` 20 of 20, ``input_delay/func`` holds at 3 corners
   * - ``svr_lane_1g2``
     - SIGNOFF PASS, setup +27.5 ps, hold +10.1 ps, 7.024 mW
     - SIGNOFF PASS, setup +27.5 ps, hold +10.1 ps, 7.024 mW
     - 28 passed, lock and record included; ``sdc`` 20 of 20, ``input_delay/func`` holds at 3 corners

Every figure of both runs (cells, areas, wire length, power, slacks, endpoints) is the same as in the
clean run of release 1.5. The synthesized netlists of both lanes have release 1.5's sha256
(7ff7e4ee091cd013 and 08142b78d4c34843), and the 1.0 GHz lane's final DEF starts with the 13 digits
that release 1.5's excerpt keeps of its sha256 (ea8b96b2439d7). The 1.2 GHz lane's final DEF and both
GDS files could not be compared, because no digits of theirs were recorded. The tops were not run
again, since the change touches only the lanes' sign-off configurations, which the tops' runs do not
read.
