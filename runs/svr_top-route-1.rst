Top routing
===========

The top was routed on M2 to M7 (clocks on M4 to M7) from the clock tree's database, judged at global
route before detailed routing.

The first global route, with the kit's 0.25 adjustment on every layer, ended with 91 tracks of overflow
on 86 gcell edges, all horizontal (M2, M4, M6) and all in the band over the lanes' north pins, where
the fields, sums and coefficients of all four lanes turn towards the strip::

    violation type: Horizontal congestion
        comment: capacity:18 usage:21 congestion:3
        bbox = (121.4100, 59.2800) - (121.9800, 59.8500) on Layer -

Repair on the global routes then buffered 9,381 nets "into or over blocks that need sharper edges"
(+4.0 % area) and overflow rose to 2,796 tracks. That repair guards against crosstalk, which no
sign-off limit asks for, and it is turned off for the top. With the adjustment on M4 and M6 lowered to
0.10, the global route leaves at most 3 gcell edges over the adjusted capacity, each with free tracks,
and none over the real one; the last route has none.

The first detailed route had no violations of its own, but drt::check_drc found 177 markers (146
shorts, 31 spacing) between the M7 supply straps and the reserved M7 tracks, which the floorplan had
blocked every third track whatever lay there. The floorplan now passes over the tracks under and
beside a strap and takes the next free ones, still 1,188 of 3,563 tracks.

.. list-table::
   :header-rows: 1

   * - Global route
     - First
     - Final
   * - Overflow (tracks over the adjusted capacity)
     - 91, then 2,796 after repair
     - 0
   * - Tightest area
     - 103 %
     - 119 % over an SRAM, 2.2 % of the die over 100 %
   * - Worst setup at SS before and after repair (ps)
     - -46.5 / +6.2
     - -33.3 / +43.3, +81.5 extracted
   * - Detailed route violations, check_drc markers
     - 0, 177
     - 0, 0

Wire length after detailed routing is 207 mm, most of it on M3 and M4; M7 carries 4 mm.
