First placement of both levels
==============================

Both levels were synthesized at COEF_WIDTH 14 and placed on the designed floorplan, with scan flops
swapped in and chains stitched by location, at the SS corner with 5% OCV, the specified uncertainty
and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Utilization
     - Worst setup slack
   * - svr_lane
     - 9,449
     - 57.7% (target 58%)
     - clk_sample +44 ps, clk_quarter +150 ps
   * - svr_top
     - 22,696 own
     - 51.9% of the core less the lanes (target 52%)
     - clk_sample +120 ps, clk_half +129 ps, clk_quarter +45 ps

Two findings of this run changed the flow. Without a late derate in synthesis the lane's stage-2 sums
missed clk_sample by about 70 ps and the tracker's rotation update missed clk_quarter by 240 to 460 ps,
so synthesis now runs against a late derate of 1.15 (lane) and 1.20 (top). The placer's own repairs at
high overflow added 30% to the top's area, so placement only weights nets by timing and repairs after
the spread placement.

A placement check written afterwards found every swapped scan flop with its supply pins unconnected
(2,876 pins in the lane, 3,844 in the top), because the swap follows the floorplan's connection step.
Placement now joins them before the database is saved.
