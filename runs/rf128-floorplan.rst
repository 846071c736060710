Floorplan of the derivative RF128
=================================

The derivative's top was synthesized at SRAM_DEPTH 128 from its frozen RTL (22,650 cells, 2,465 registers,
5,296.8 um2 with the eight macros) and laid out on the plan's floorplan: the 52% rule with the 1.0 GHz
grade's lanes and 5% placement growth gives a core of 391 rows of 3,994 sites, a die of 219.996 x
109.890 um, lane channels of 4.13 um, and two groups of two facing pairs (47.48 um each) at the ends of the strip. Each group's 512
``blk_data`` pins lie in order over the 55 um at its end of the north edge. The placement and the global
route were judged before detailed routing, with ``flow/svr_top/paths.tcl`` for the path classes below
(worst setup at SS, ideal clocks at placement, the built tree and global-route parasitics after it).

.. list-table::
   :header-rows: 1

   * - Path class
     - Placement
     - Global route
   * - tracker stage-2 recurrence (``rotation_*`` to ``rotation_*``)
     - +294.7 ps
     - +241.1 ps
   * - coefficient broadcast (tracker to the lanes' ``coef_data``)
     - +447.9 ps
     - +209.5 ps
   * - write words of lane 1 (``field_data`` to ``input_data``)
     - +666.2 ps
     - +569.5 ps
   * - write words of lane 2
     - +731.5 ps
     - +637.1 ps
   * - macro read data to the output register
     - +629.2 ps
     - +605.0 ps
   * - macro read data to the staging register
     - +683.9 ps
     - +643.3 ps
   * - reader copy (``copy_active``, ``copy_address``)
     - +589.2 ps
     - +417.2 ps
   * - read and staging clock-gate enables
     - +329.5 ps
     - +180.1 ps

The global route has no overflow on any layer (19.9% of the resources used). Its tightest area lies in the
band over lane 1's north pins at (101.5, 63.8) um, at 111% of what detailed routing can fill, with 0.8% of
the die above 100%; release 1.4's top had 150 gcells of overflow before its repairs and its tightest area
at 119%. The tracker, the register bank and the clock unit sit in a centre of about 121 x 46 um between
the groups, and the recurrence keeps 241 ps at global route, so release 1.4's arrangement holds in the
smaller die. After the repairs the global route read setup +34.6 ps and hold +50.6 ps at SS on
clk_sample, and the routed top reads +48.5 ps of setup at 52.82% of the free area (50.58% placed, 12.3%
SLVT).

Four faults appeared at the first detailed routes, at the SRAMs' pin edges, in the lane row and on the
north edge, and the floorplan changed for each:

- The end channels of the lane row hold about 1 um beside the lanes' halo, where no spare cluster fits, so
  the spare grid could not reach every row there. They are blocked between their end caps.
- The 128x64 macro's M4 supply rails start 0.024 um from its pin ends (0.072 um on the 64x64). The single
  tie net on a macro's 64 mask pins was routed as a spine over the pin column with a via on each pin, and
  the vias' M4 enclosures met the rails: 578 violations that detailed routing could not clear, at the pin
  edges of SRAMs 5 and 7. Each mask bit now has its own tie cell in ``svr_sram_128x64``, and a 1.08 um strip
  along each pin edge takes no cells (315 violations left, all at SRAM 5).
- At SRAM 5 an M5 track fell inside the pins' 0.024 um, and the router dropped its vias there. Each macro
  now moves by less than a track towards the centre of the strip so that its pin column lies midway between
  two M5 tracks; detailed routing then ended with no violation.
- The pin placer had scattered each group's 512 bits over its span by wire length. The bits are now placed
  in order: the words follow their SRAMs from west to east (0, 8, 4, 12, 1, 9, 5, 13 in the west span and
  2, 10, 6, 14, 3, 11, 7, 15 in the east one) and each word's bits ascend. Setup at global route fell from
  +25.9 to +7.7 ps with the first ordered placement.

Three settings followed from the first sign-off and own checks of the routed derivative. At 10% placement
growth it placed at 49.2% of the free area (routed 51.3%), under the band at placement, since the staging
register, the mask ties and the test-mode selection take no repairs; at 5% it places at 50.58%. With the
1.0 GHz top's M9 offset the last VSS strap ended 15.4 um inside the core's east edge and the static drop
on VSS read 2.006% at SRAM 7; the M9 straps now start 10.1 um into the core (1.62% on the die before the
growth change). Flat timing read -7.4 ps of hold in shift at FF from the lanes' sums into the tracker's
input registers, which the top alone, timing each lane by its view, met; the closing stage keeps 28 ps of
hold uncertainty there in shift, as the 1.2 GHz grade does (-5.5 ps before its repair, +8.1 ps after).
With the smaller die the last pair of M7 straps at the 1.0 GHz top's offset fell 2.4 um west of SRAM 7,
no M7 strap crossed that macro, and VDD dropped 2.11% at it. The derivative's M7 straps start 12 reserved
pitches (2.304 um) further west, so a pair stands over SRAM 7 with the same phase to the reserved tracks.

The macros have their own power grid (M5 straps at 2.16 um over each macro, joined to its M4 rails), and
1,007 of the 1,146 kept M7 tracks (87.87%) lie clear of supply metal over the whole die.
