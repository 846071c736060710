First whole sign-off of the routed lane
=======================================

The lane was routed with no global-route overflow and no router violation, and its first whole sign-off
run passed every layout, deck and logic check. Setup was met in both modes at every corner, and func hold
too, but hold in shift mode failed at TT and FF.

::

   fail hold/shift/TT: -0.002152 ns (at least 0), stokes_data[71] to sample_data[71]$_SDFF_PP0_/D;
        21 of 2875 endpoints miss, by 0.01898 ns in all
   fail hold/shift/FF: -0.007732 ns (at least 0), stokes_data[71] to sample_data[71]$_SDFF_PP0_/D;
        70 of 2875 endpoints miss, by 0.2425 ns in all

The shift constraints give every input a 0 ns minimum delay, where func gives ``stokes_data`` 0.05 ns,
and the flow had repaired hold in func alone. The timer still checks hold at the D pins in shift, with
the scan enable held at 1.

From the clock tree on, the flow now times func and shift together, each at SS and FF (scenes ss, ff,
shift_ss and shift_ff), and every repair sees all four. The shift scenes must exist before the shift
constraints are read, or the port delays, which follow the mean clock arrival, find no tree and fall back
to the ideal clock edge (hold in shift then read -119 ps at SS).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup slack, worst of all modes and corners
     - +37.6 ps
     - +35.2 ps
   * - Hold slack, worst of all modes and corners
     - -7.7 ps (shift, FF)
     - +9.2 ps
   * - Hold endpoints that miss, shift TT and FF
     - 21 and 70
     - none
   * - Cell area
     - 1,504.5 um2
     - 1,515.5 um2

The bench's ``test=resets`` run failed in the second run for a reason outside the lane (a bench check on
GAIN values during a reset), and passed again once the bench was corrected. Mutants stayed open.
