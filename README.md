# Opaleye-SVR

Opaleye-SVR is the Stokes vector receiver and overlap-save framer of one wavelength in a
self-coherent optical receiver DSP, implemented in ASAP7. It takes 16 Stokes samples per cycle of
its sample clock, rotates them into 8-bit I and Q fields with a tracked 2x3 matrix, and sends blocks
of 256 samples, overlapping by 64, as four half-rate beats of 64 samples every 12 sample cycles. The
design has two levels: the lane partition `svr_lane`, hardened once and placed four times, and the
top `svr_top` with the tracker, the framer with 16 SRAMs, the dividers and an AHB-Lite register
bank. Release 1.3 is signed off. It carries two speed grades of the same function, at 1.000 GHz and
at 1.200 GHz, with spare cells and a metal revision in their base layers and the metal-only fix eco2
applied. Release 1.4 is in work and lowers the power at the workload of both grades, with the
function, ports, targets and ECOs unchanged.

![Routed top level of the 1.0 GHz grade](doc/images/svr_top.png)

The picture is the routed top of the 1.0 GHz grade in release 1.3's outline, from the clean run of
commit 974735a ([runs/release-1.3.rst](runs/release-1.3.rst)), drawn by `flow/common/image.tcl`: the
four lanes along the south edge above the band of port-buffer rows, and the two groups of eight SRAMs at
the ends of the north strip. eco1 and eco2 change nothing visible at this scale. The spares and wires
of eco2 are drawn in [doc/images/svr_top_eco2_spares.png](doc/images/svr_top_eco2_spares.png), from
the same run.

## Targets

The figures are those of release 1.3, from the clean sign-off run of commit 974735a
([runs/release-1.3.rst](runs/release-1.3.rst)). The commits after it add the goals of release 1.4 to
the sign-off limits and carry release 1.4's work on the flow, whose figures are not signed off yet.

| Target | Specification | 1.0 GHz grade | 1.2 GHz grade |
|---|---|---|---|
| sample clock | 1.000 GHz / 1.200 GHz | 1.000 GHz | 1.200 GHz |
| setup at SS, lane / top with eco2 | uncertainty by the rule | +28.6 ps / +88.5 ps | +11.7 ps / +25.9 ps |
| hold at SS and FF, lane / top with eco2 | 8 ps uncertainty | +12.0 ps / +8.8 ps | +10.4 ps / +10.9 ps |
| setup uncertainty by path class | 3% of the capture period, 3% of the sample period across ratios | pass (targets check) | pass (targets check) |
| flat timing, every path and crossing | no negative slack | worst setup +35 ps, hold +9 ps | worst setup +20 ps, hold +7 ps |
| Stokes port to lane pin | 70 ps at SS | at most 66.8 ps | at most 66.0 ps |
| block rate | one block every 12 cycles | 12.0 | 12.0 |
| rotation loop | at most 28 cycles | 25 | 25 |
| insertion delay, clk_sample at SS | 600 ps (700 divided) | 364 to 372 ps | 362 to 373 ps |
| skew within a clock | 100 ps | at most 9.5 ps | at most 14.3 ps |
| skew across the five quarter-rate trees | 100 ps | 20.7 ps | 32.3 ps |
| sample-to-divided skew per lane | 100 ps | at most 36.6 ps | at most 46.1 ps |
| outline, top | 2:1, lanes in a row on the south edge | 231.606 x 115.830 um (26,827 um2), new | 235.278 x 117.720 um (27,697 um2), release 1.2's |
| outline, lane | 58% routed (within 2 points) | 49.788 x 56.970 um, 56.41% placed, 58.69% routed | 50.706 x 58.050 um, 56.61% placed, 58.40% routed |
| top utilization | 52% of the free area (within 2 points) | 50.31% placed, 52.20% routed | 51.96% placed, 53.82% routed |
| channels | at most 12 um | 6.80 to 7.24 um | 6.75 to 7.18 um |
| layers and kept M7 tracks | lanes to M6, top to M7, one M7 track in three kept | 1,031 of 1,207 kept tracks open, none with metal | 1,054 of 1,226 kept tracks open, none with metal |
| SLVT share, top | at most 25% at each stage | 15.2% placed, 13.5% routed | 19.7% placed, 17.6% routed |
| static IR drop, lane / top | 0.5% / 2.0% | 0.33% / 1.68% | 0.32% / 1.65% |
| scan chains | at most 400 flops | 177 to 180 (lane), 238 to 254 (top) | 177 to 180 (lane), 243 to 244 (top) |
| spare cells | a cluster about every 15 um (lane) and 20 um (top) | 12 and 48 clusters, every register within 10.1 and 18.5 um | 12 and 48 clusters, within 10.3 and 18.8 um |
| DRC, LVS, routing | clean | clean | clean |
| dividers in phase | after reset, realignment and short pulses | pass, RTL and netlists | pass, RTL and netlists |
| top Liberty against flat timing | within 5 ps | pass | pass |
| eco2 in metal | no cell added, removed, moved or resized | 0 / 0 / 0 / 0, 11 spares, 24 nets, 186 um of wire | 0 / 0 / 0 / 0, 11 spares, 24 nets, 427 um of wire |
| power at the workload, TT, lane / top with eco2 | release 1.4: 5.77 mW / 88.3 mW at 1.0 GHz, 7.40 mW / 101.9 mW at 1.2 GHz | 6.27 mW / 90.28 mW | 7.79 mW / 103.43 mW |

The release 1.3 figures miss the new power goals in both grades, and release 1.4 is to meet them.
The top's power includes the four lanes and 2 mW added to each SRAM. The SRAM has a typical-only view,
read at every corner with a 10% derate, so the figures that involve the SRAMs (framer paths, IR drop,
power) are estimates.

## Status

Only SIGNOFF PASS from the machine's `signoff` command is sign-off. The own checks, the equivalence
proofs and CI come on top of it and replace no part of it.

Closed for release 1.3, all from the clean run of commit 974735a: the function, the equivalence of
every final netlist with its reference, of eco2's netlists with the patched RTL and of the revision's
RTL with release 1.2's, the four-state simulations, the layout of every level of both grades with
spares and of both ECOs, every sign-off check of the seven configurations with the release bars, and
the own checks on the released top of each grade before and after eco2. `signoff/pending` is empty.

Open: the power goals of release 1.4 at all seven configurations (`svr_lane`, `svr_top`,
`svr_top_eco1`, `svr_top_eco2`, `svr_lane_1g2`, `svr_top_1g2` and `svr_top_1g2_eco2`). The ECO tops
are held to the goal of their level.

The listed weaknesses of release 1.3 are in [Release notes](doc/release_notes.rst), section
Release 1.3, Listed weaknesses. The same document holds the history and figures of every release.

## Building

The flow needs the installed sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst) with their versions, OpenROAD and
KLayout for pictures and the GDS merge, and the ASAP7 platform under `$FLOW_HOME`. `build/` is a
link to a folder outside the checkout, made by hand (`ln -s /var/cache/opaleye/build build`), or a
plain folder. The layout tools run at four threads, which every stage's input hash includes, since
their results repeat exactly only at the same count.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, four-state simulations, the bench with coverage and mutants, the lane through placement with its equivalence check, early sign-off of both levels, the floorplan and scan targets of both placed levels with their spares (the top placed against the lane's floorplan abstract), eco1's and eco2's patched function (four-state simulations, bench, coverage, mutants) and the equivalence of their patched synthesis, the metal revision's equivalence with release 1.2's RTL, and the 1.2 GHz grade's synthesis with both its levels placed, their early sign-off and their floorplan and scan targets |
| `make` | both levels of the 1.0 GHz grade through placement, and the lane's views |
| `make svr_lane-final svr_top-final` | both levels of the 1.0 GHz grade to GDS |
| `make eco1` | eco1's patched copy, its synthesis and the ECO stage on the routed 1.0 GHz top, to GDS |
| `make eco2-final 1g2-eco2-final` | eco2 in metal on the routed top of each grade (eco1's top at 1.0 GHz), to GDS |
| `make svr_lane_1g2-final svr_top_1g2-final` | both levels of the 1.2 GHz grade to GDS (any stage as `svr_lane_1g2-STAGE`) |
| `make signoff` | every level of both grades from a clean checkout to GDS, with eco1 and eco2; the sign-off command on `svr_lane`, `svr_top`, `svr_top_eco1`, `svr_top_eco2`, `svr_lane_1g2`, `svr_top_1g2` and `svr_top_1g2_eco2`; the own checks on the released top of each grade before and after eco2; eco1's new tests on release 1.0 and eco2's on the base of release 1.3, where they must fail; and the equivalence proofs of the revision and of eco2's netlists. The two grades run side by side into `build/signoff-1g0.log` and `build/signoff-1g2.log` |
| `make handoff` | the hand-off views of release 1.3, both grades with eco2, into `build/handoff/1.3/1g0` and `build/handoff/1.3/1g2` |

CI leaves out the routing of every level, the ECO stages, the grade's closing stage and the whole
sign-off runs and own checks, which `make signoff` runs (67 minutes in the clean run of
release 1.3). The ECO stages need the routed tops, which CI does not build, so CI checks eco1 and eco2
on their patched sources and their synthesis only. The floorplan and scan targets script of CI reads
the 1.0 GHz grade's settings, which the 1.2 GHz grade shares for these targets.

Each release is built from its tag (v1.0 to v1.3). Until release 1.4 lands, the present sources
build layouts that are not signed off, and sign-off judges them against the goals of release 1.4.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the chip team's notes in
[doc/integration.rst](doc/integration.rst), the own checks in [doc/checks.rst](doc/checks.rst), the
review table in [doc/design_review.rst](doc/design_review.rst), the releases in
[doc/release_notes.rst](doc/release_notes.rst), and the runs in [runs/](runs/).
