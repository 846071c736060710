Tops of release 1.4
===================

The tops of release 1.4 take the recovered lanes (*Power recovery of the lane*, run record) into
release 1.3's outlines. Three things were decided at the top: the kept-track share, the framer's
output gates, and the placement repair that the new lanes' timing called for.

Kept M7 tracks
--------------

The targets check now holds the open reserved tracks to a share of 85.6%, release 1.1's 1,027 of 1,200,
rather than to the count. Run on release 1.3's routed 1.0 GHz top it fails, although the count passes::

    M7 kept tracks clear  svr_top  final  1031 kept from die edge to die edge, 0 with supply and 0 with signal metal  0 with metal  pass
    M7 tracks open        svr_top  final  1031 of 1207 reserved tracks open over the full height (85.42%)           >= 85.6%      FAIL
    targets FAIL

The reserved tracks lie 0.192 um apart, and a VDD and VSS pair of M7 straps (0.544 um wide, 0.256 um
apart, with 72 nm of spacing on each side) closes 7 or 8 of them by its phase against that grid. At a
pitch of 10.8 um the phase wanders from pair to pair. At 55 reserved pitches (10.56 um) every pair
has one phase, and from an offset of 3.984 um the gap between VDD and VSS holds a reserved track, so a
pair closes 6. The floorplan then keeps 1,057 of 1,207 open (87.6%). Offsets from 2 to 10 um at 10.8
um gave 1,026 to 1,032, because the extra straps that the grid adds at the lane edges took what the
offset gave. A first try at 10.752 um, 56 reserved pitches, fitted 21 pairs and kept 1,058 open, but
left the north-east SRAM 6 um from M7, and sign-off read 2.009% of static drop on VSS there against the
share of 2.0%. At 10.56 um 22 pairs reach to 1.7 um of the core's east edge, and the drop reads
VDD 1.25% and VSS 1.42% (sign-off power and IR checks on the first top of release 1.4's grid).

Framer output gates
-------------------

The breakdown showed the framer's 1,024 output registers holding in 76.6% of the cycles, at most
0.43 mW to gain. The RTL gated them in 16 groups of 64 bits with the beat enable, and the tree script
learned register gates for it. Sign-off's clocks, slack, electrical and power checks passed on each
version below (1.0 GHz, own cells are the top's power less its macro group).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Without gates
     - Gates, old tree script
     - Gates, new tree script
   * - mean arrival at SS, sample / half / quarter / fabric (ps)
     - 366 / 368 / 400 / 89
     - 380 / 383 / 392 / 90
     - 418 / 406 / 407 / 90
   * - worst setup / hold (ps)
     - +88.5 / +8.8
     - +99.3 / +7.2
     - +60.5 / +9.3
   * - hold cells
     - 1,054
     - 2,327
     - 2,299
   * - port buffers
     - 1,605
     - 581
     - 581
   * - clock tree buffers
     - 93
     - 96
     - 179
   * - own cells (mW)
     - 6.29
     - 6.46
     - 6.57

The gated clock ran on 65% of the half-rate edges, because a block's four beats load every register
and the bits hold only where a beat repeats them. The registers fell from 0.77 to 0.65 mW, but the
trees behind the gates cost 0.17 mW, other registers were sized up at placement, and the outputs,
now driven by plain flops through an inverter, lost their port buffers and took 1,024 hold cells
against ``blk_clk``. With the old script the gates went to the read-gate group as SRAM gates. In one
tree call with the other trees the gates' trees changed the fabric tree's clusters (seven leaves of
10 to 13 registers instead of four of 19 and 20) and came 68 ps late, so the new script builds them
in a call of their own. The gates cost more than they saved and were taken out. The tree script keeps
the register-gate handling, which leaves a top without register gates as before.

Placement repair
----------------

With the new lanes' views, timing-driven placement left one tracker rotation path 37 ps short at
1.0 GHz and ten up to 77 ps short at 1.2 GHz. The full repair sized 11,739 cells at 1.0 GHz (+1.2%
of area) and, at 1.2 GHz, sized 11,239 cells and added 5,744 buffers, after which the grade's top
routed at 56.21% of its free area, outside 52 +- 2%. The 1.0 GHz top's placement now repairs a few
cells at a time and leaves the path to the repairs after the tree, which close it (routed at 52.12%,
setup +60.6 ps in the flow). At 1.2 GHz that left 69.9 ps of setup missed at global route, so the
grade's placement sizes without buffering: sizing closed the paths to 0.3 ps, and the top routes at
53.95%, with setup +27.4 ps in the flow.
