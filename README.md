# Opaleye-SVR

Opaleye-SVR is the Stokes vector receiver and overlap-save framer of one wavelength in a
self-coherent optical receiver DSP, implemented in ASAP7. It takes 16 Stokes samples per cycle of
its sample clock, rotates them into 8-bit I and Q fields with a tracked 2x3 matrix, and sends blocks
of 256 samples, overlapping by 64, as four half-rate beats of 64 samples every 12 sample cycles. The
design has two levels: the lane partition `svr_lane`, hardened once and placed four times, and the
top `svr_top` with the tracker, the framer with 16 SRAMs, the dividers and an AHB-Lite register
bank. It comes in two speed grades of the same function, at 1.000 GHz and at 1.200 GHz, each with
spare cells and a metal revision in its base layers and the metal-only fix eco2 applied, and in the
derivative RF128, the 1.0 GHz top on eight 128x64 register files in place of sixteen 64x64 SRAMs.
All three tops also exist with the metal-only fix eco3, with which the receiver takes `blk_valid` =
`blk_start` = 0 at every rise of `blk_clk` from a+9 of the first reset after power-up to the first
block, whatever state the registers powered up in.

Release 1.5 is signed off. It adds the derivative RF128, which gives SIGNOFF PASS at 71.40 mW
against its goal of 75.0 mW in a die 9.9% smaller, and keeps both grades of release 1.4 exactly as
released: their netlists, layouts and hand-off views are byte-identical to release 1.4's, and their
figures repeat it. Release 1.4 lowered the power at the workload of both grades against release 1.3.

After release 1.5, eco3 is made in spare cells and metal on the routed tops of both grades with eco2
and on the derivative's top (`svr_top_eco3`, `svr_top_1g2_eco3`, `svr_top_rf128_eco3`;
[runs/eco3.rst](runs/eco3.rst)). The clean `make signoff` run of commit e85ada7 signed off all
eleven configurations, the three tops with eco3 among them
([runs/eco3-clean.rst](runs/eco3-clean.rst)); eco3 is in no tagged release.

![Routed top level of the 1.0 GHz grade](doc/images/svr_top.png)

The routed top of the 1.0 GHz grade, drawn by `flow/common/image.tcl` from the routed database of the
clean sign-off run of release 1.4 ([runs/release-1.4.rst](runs/release-1.4.rst)), whose layout release
1.5's clean run repeats byte for byte: the four lanes
along the south edge above the band of port-buffer rows, and the two groups of eight SRAMs at the
ends of the north strip. eco1 and eco2 change nothing visible at this scale. The spares and wires of
eco2 are drawn in [doc/images/svr_top_eco2_spares.png](doc/images/svr_top_eco2_spares.png), from the
same run.

![Routed top level of the derivative RF128](doc/images/svr_top_rf128.png)

The routed top of the derivative RF128, drawn by the flow's picture step from the routed database of
commit 665e5c2's working build, the layout signed off in run rf128-record-6
([runs/rf128-closure.rst](runs/rf128-closure.rst)), whose final DEF the clean run of release 1.5
repeats byte for byte ([runs/release-1.5.rst](runs/release-1.5.rst)): the same four lanes in a die
9.9% smaller, and
two groups of two facing pairs of 128x64 macros at the ends of the north strip.

![eco3 in spare cells on the 1.0 GHz top](doc/images/svr_top_eco3_spares.png)

eco3 on the 1.0 GHz top with eco2, drawn by `eco/eco3/image.tcl` from the final DEF that run
eco3-1g0-record signed off ([runs/eco3.rst](runs/eco3.rst)) and the clean run of e85ada7 repeats
byte for byte: the enable's spare flop beside the
sequencer at the south, its net to the two clusters before the `blk_valid` and `blk_start` port
drivers at the north edge, between the SRAMs. The same for the 1.2 GHz top and RF128, from runs
eco3-1g2-record and eco3-rf128-record:
[doc/images/svr_top_1g2_eco3_spares.png](doc/images/svr_top_1g2_eco3_spares.png),
[doc/images/svr_top_rf128_eco3_spares.png](doc/images/svr_top_rf128_eco3_spares.png).

## Targets

Figures of release 1.5 from the clean sign-off run of commit bf1ff33
([runs/release-1.5.rst](runs/release-1.5.rst)); the tops of both grades are those with eco2, and their
figures are release 1.4's, which that run repeated. Release 1.3's power stands beside them. The RF128
column's lane is the 1.0 GHz grade's of release 1.4, and eco1 and eco2 are in its RTL.

| Target | Specification | 1.0 GHz grade | 1.2 GHz grade | RF128 |
|---|---|---|---|---|
| sample clock | 1.000 GHz / 1.200 GHz | 1.000 GHz | 1.200 GHz | 1.000 GHz |
| **power at the workload, TT, lane / top with eco2** | **5.77 / 88.3 mW at 1.0 GHz, 7.40 / 101.9 mW at 1.2 GHz** | **5.753 / 88.14 mW** (release 1.3: 6.271 / 90.28 mW) | **7.024 / 100.52 mW** (release 1.3: 7.786 / 103.43 mW) | **71.40 mW** (goal 75.0: lanes 23.01, eight macros 41.94, own cells 6.46) |
| setup at SS, lane / top with eco2 | uncertainty by the rule | +25.7 ps / +74.5 ps | +27.5 ps / +43.0 ps | top +76.2 ps |
| hold at SS and FF, lane / top with eco2 | 8 ps uncertainty | +9.8 ps / +9.1 ps | +10.1 ps / +11.1 ps | top +7.2 ps |
| setup uncertainty by path class | 3% of the capture period, 3% of the sample period across ratios | pass (targets check) | pass (targets check) | pass (targets check) |
| flat timing, every path and crossing | no negative slack | worst setup +9 ps, hold +3 ps | worst setup +32 ps, hold +11 ps | worst setup +24 ps, hold +6 ps (shift at FF) |
| Stokes port to lane pin | 70 ps at SS | at most 68.3 ps | at most 67.7 ps | at most 68.9 ps |
| block rate | one block every 12 cycles | 12.0 | 12.0 | 12.0 |
| rotation loop | at most 28 cycles | 25 | 25 | 25 |
| insertion delay at SS | 600 ps (700 divided) | clk_sample 354.6 to 383.6 ps, divided at most 401.2 ps | clk_sample 374.0 to 396.8 ps, divided at most 407.8 ps | clk_sample 339.3 to 404.0 ps, divided at most 423.3 ps |
| skew within a clock | 100 ps | at most 27.2 ps | at most 22.0 ps | at most 64.6 ps |
| skew across the five quarter-rate trees | 100 ps | 28.5 ps | 17.7 ps | 26.3 ps |
| sample-to-divided skew per lane | 100 ps | at most 43.8 ps | at most 32.9 ps | at most 43.8 ps |
| port registers against their clock's mean arrival | 5% of the period | at most 3.3 ps | at most 7.3 ps | at most 7.9 ps |
| outline, top | 2:1, lanes in a row on the south edge | 231.606 x 115.830 um (26,827 um2), release 1.3's | 235.278 x 117.720 um (27,697 um2), release 1.3's | 219.996 x 109.890 um (24,175 um2), its own goal |
| outline, lane | 58% routed (within 2 points) | 49.788 x 56.970 um, 58.23% placed, 59.71% routed | 50.706 x 58.050 um, 57.12% placed, 58.91% routed | the 1.0 GHz lane |
| top utilization | 52% of the free area (within 2 points) | 50.28% placed, 52.16% routed | 52.03% placed, 53.89% routed | 50.61% placed, 52.89% routed |
| channels | at most 12 um | 6.80 to 7.24 um | 6.75 to 7.18 um | 4.21 um |
| layers and kept M7 tracks | lanes to M6, top to M7, one M7 track in three kept, none with metal, at least 85.6% open | 1,057 of 1,207 open (87.57%), none with signal metal | 1,054 of 1,226 open (85.97%), none with signal metal | 1,007 of 1,146 open (87.87%), none with signal metal |
| SLVT share, lane / top | at most 25% at each stage | 11.3% / 15.4% placed, 5.8% / 13.7% routed | 9.7% / 19.7% placed, 7.9% / 17.5% routed | top 12.3% placed, 10.9% routed |
| static IR drop, lane / top | 0.5% / 2.0% | 0.31% / 1.49% | 0.29% / 1.63% | top 1.90% |
| scan chains | at most 400 flops | 177 to 180 (lane), 238 to 254 (top) | 177 to 180 (lane), 243 to 244 (top) | 307 to 308 (top) |
| spare cells | a cluster about every 15 um (lane) and 20 um (top) | 12 and 48 clusters, every register within 10.27 and 18.23 um | 12 and 48 clusters, within 10.83 and 18.54 um | 36 clusters, every register within 17.98 um |
| DRC, LVS, routing | clean | clean | clean | clean |
| dividers in phase | after reset, realignment and short pulses | pass, RTL and netlists | pass, RTL and netlists | pass, RTL and netlists |
| top Liberty against flat timing | within 5 ps | pass | pass | pass |
| eco2 in metal | no cell added, removed, moved or resized | 0 / 0 / 0 / 0, 11 spares, 26 nets rerouted, 198 um of new wire | 0 / 0 / 0 / 0, 11 spares, 23 nets rerouted, 190 um of new wire | not applicable: eco1 and eco2 are in its RTL |

### Tops with eco3

Figures of the three tops with eco3 from their sign-off runs with `--record` on the working build
(runs eco3-1g0-record, eco3-1g2-record and eco3-rf128-record, [runs/eco3.rst](runs/eco3.rst)), which
the clean run of commit e85ada7 repeats on byte-identical layouts
([runs/eco3-clean.rst](runs/eco3-clean.rst)); every
other target is that of the start in the table above, whose base layers, ports and outline the frozen
check keeps.

| Target | Specification | 1.0 GHz, `svr_top_eco3` | 1.2 GHz, `svr_top_1g2_eco3` | RF128, `svr_top_rf128_eco3` |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 30 checks | PASS, 30 checks | PASS, 30 checks |
| power at the workload, TT | 88.3 / 101.9 / 75.0 mW | 88.14 mW | 100.52 mW | 71.41 mW |
| setup at SS | uncertainty by the rule | +74.0 ps (start +74.5) | +35.4 ps (start +43.0) | +74.4 ps (start +76.2) |
| hold at SS and FF | 8 ps uncertainty | +9.1 ps | +11.1 ps | +7.2 ps |
| static IR drop, top | 2.0% | 1.49% | 1.63% | 1.90% |
| eco3 in metal | no cell added, removed, moved or resized | 0 / 0 / 0 / 0, 5 spares, 14 nets rerouted | 0 / 0 / 0 / 0, 7 spares, 17 nets rerouted | 0 / 0 / 0 / 0, 5 spares, 13 nets rerouted |
| flat timing, every path and crossing | no negative slack | worst setup +9 ps, hold +3 ps | worst setup +24 ps, hold +11 ps | worst setup +24 ps, hold +6 ps (shift at FF) |
| own checks | pass | pass: flat timing, clock and floorplan targets, scan shift, Liberty against flat timing, dividers | pass: flat timing, clock and floorplan targets, scan shift, Liberty against flat timing, dividers | pass: flat timing, clock and floorplan targets, scan shift, Liberty against flat timing, dividers |

The 1.2 GHz top's worst setup path now starts at `u_clocks.align_stage2`, whose output also drives
eco3's new gate there; flat timing's worst setup there is +24 ps, where the start has +32 ps.

The top's power counts each lane at its own run's power, each SRAM at its view's power plus 2 mW, and
the top's own cells. The SRAM has a typical-only view, read at every corner with a 10% derate, so the
figures that involve the SRAMs (framer paths, IR drop, power) are estimates.

## Status

Only SIGNOFF PASS from the machine's `signoff` command is sign-off. The own checks, the equivalence
proofs and CI come on top of it and replace no part of it.

Closed for release 1.5, all from the clean run of commit bf1ff33: SIGNOFF PASS at all eight
configurations (`svr_lane`, `svr_top`, `svr_top_eco1`, `svr_top_eco2`, `svr_lane_1g2`,
`svr_top_1g2`, `svr_top_1g2_eco2` and `svr_top_rf128`) with the power goals, the derivative's
die-area goal and every other limit, the lock and record checks included; the own checks on the
released top of each grade before and after eco2 and on the derivative; eco1's and eco2's new tests
failing on the bases they fix; the equivalence proofs of the revision and of eco2's netlists. The
seven synthesized netlists, layouts and hand-off views of release 1.4's configurations are
byte-identical to release 1.4's, and `make handoff` wrote release 1.5's views of both grades and of
the derivative. CI passed 22 of 22 steps on the same commit in a clean clone with an empty home, in
19 minutes beside the sign-off run. `signoff/pending` is empty.

After release 1.5 the lanes' sign-off configurations hold the Stokes inputs to the specified budget
of 0.47 ns (commit a721f0b), where they had held 0.45 ns. Both lanes, built again from an empty build
folder, gave SIGNOFF PASS with it and every figure of release 1.5
([runs/lane-stokes-budget.rst](runs/lane-stokes-budget.rst)). The tops and the own checks were not
run again, since nothing they read changed.

Closed after release 1.5, all from the clean run of commit e85ada7
([runs/eco3-clean.rst](runs/eco3-clean.rst)): SIGNOFF PASS at all eleven configurations with the
release bars, the lock check included, the eight of release 1.5 with its figures and byte-identical
netlists and derivative layout, and eco3 at the three tops (`svr_top_eco3`, `svr_top_1g2_eco3`,
`svr_top_rf128_eco3`), each with no cell added, removed, moved or resized, and final DEF and GDS
byte-identical to the working build's that the record runs signed off. The new four-state check and
the testbench's run from a start of all ones fail on eco2's RTL (`make eco3-on-base`) and pass on
eco3's. All 16 equivalence proofs pass: the synthesized tops of all three patched copies against
their RTL, each reference netlist against the netlist it renames, and, at 1.0 GHz and in RF128, where
the sign-off's reference is the revised netlist (the start's synthesized top with eco3's logic added,
since the proof against a resynthesized top did not end), `equiv-eco3-1g0-revised` and
`equiv-eco3-rf128-revised`, which prove each revised netlist equal to eco3's RTL; so a proof links
every layout with eco3 to eco3's RTL. The own checks of the three tops with eco3 (flat timing with
eco3's multicycle, the clock and floorplan targets with eco2's and eco3's spares left out of the tie
rule, the scan shift through every chain with the new flop on its chain, the Liberty of their hand-off
views against flat timing, and the dividers on the RTL and the netlists) all pass. CI passed 26 of 26
steps on the same commit in a clean clone with an empty home, in 29 minutes beside the sign-off run,
with eco3's function, four-state runs, proofs of its synthesized tops and revised netlists and its
checks on eco2's RTL among them, and again on commit 24c44f4, which adds the run's records, alone in
20 minutes. `signoff/pending` is empty.

Open for eco3:

- eco3 is in no tagged release, and `make handoff` still writes release 1.5's views;
  `make eco3-handoff` writes those of the tops with eco3.
- The listed weaknesses of eco3 are in [Release notes](doc/release_notes.rst).

The derivative's read-path cases, test-mode runs from random starts, four-state runs, dividers and 28
read-path mutants pass in CI. Its flat hold in shift from the lanes' sums into the tracker stands at
+6 ps, which only the own flat check measures (see [Release notes](doc/release_notes.rst)).

Open from release 1.4: one condition of the lane's tree for power is not met as worded. At 1.2 GHz the tree has one
buffer fewer than release 1.3's and hold repair adds six more (234 against 228), so the added hold
buffers outnumber the buffers the tree saves, though they draw about 1 uW against the 0.234 mW the
tree saves. At 1.0 GHz hold buffers fell from 189 to 155 while the tree has three more (57 against
54), since the gated branches need leaves of their own (run record *Power recovery of the lane*).
Every sign-off limit and every other target is met. The listed weaknesses of release 1.5 and of the
releases before it are in [Release notes](doc/release_notes.rst), with the history and figures of
releases 1.0 to 1.4.

## Building

The flow needs the installed sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst) with their versions, OpenROAD and
KLayout for pictures and the GDS merge, and the ASAP7 platform under `$FLOW_HOME`. `build/` is a
link to a folder outside the checkout, made by hand (`ln -s /var/cache/opaleye/build build`), or a
plain folder. The layout tools run at four threads, which every stage's input hash includes, since
their results repeat exactly only at the same count.

| Command | What it does |
|---|---|
| `make ci` | the test command (below) |
| `make` | both levels of the 1.0 GHz grade through placement, and the lane's views |
| `make svr_lane-final svr_top-final` | both levels of the 1.0 GHz grade to GDS |
| `make svr_lane_1g2-final svr_top_1g2-final` | both levels of the 1.2 GHz grade to GDS (any stage as `svr_lane_1g2-STAGE`) |
| `make eco1` | eco1's patched copy, its synthesis and the ECO stage on the routed 1.0 GHz top, to GDS |
| `make eco2-final 1g2-eco2-final` | eco2 in metal on the routed top of each grade (eco1's top at 1.0 GHz), to GDS |
| `make eco3-final` | eco3 in metal on the routed tops of both grades with eco2 and on the derivative's top, to GDS (one of them as `eco3-VARIANT-final`, VARIANT `1g0`, `1g2` or `rf128`) |
| `make eco3-VARIANT-signoff eco3-VARIANT-own-checks` | the sign-off command and the own checks on one top with eco3 |
| `make eco3-on-base eco3-fourstate` | eco3's new checks on eco2's RTL, where they must fail, and the four-state runs of eco3's three copies |
| `make eco3-handoff` | the hand-off views of the three tops with eco3, into `build/handoff/eco3/VARIANT` |
| `make svr_top_rf128-final` | the derivative RF128's top to GDS, from eco2's sources with its own patches, placing the 1.0 GHz lane (any stage as `svr_top_rf128-STAGE`) |
| `make rf128-own-checks` | the own checks on the routed derivative (after `make rf128-handoff-views`) |
| `make rf128-cases rf128-testmode rf128-mutants` | the derivative's read-path cases, its test-mode runs from random starts and its read-path mutants |
| `make signoff` | every level of both grades and the derivative from a clean checkout to GDS with eco1, eco2 and eco3, the sign-off command on the eleven configurations, the own checks on the released top of each grade before and after eco2, after eco3 and on the derivative with and without eco3, eco1's, eco2's and eco3's new tests on the bases they fix (where they must fail), and the equivalence proofs; the grades run side by side into `build/signoff-1g0.log` and `build/signoff-1g2.log`, and the derivative beside them into `build/signoff-rf128.log` once the 1.0 GHz lane is signed off |
| `make power-breakdown` | the power of the routed levels by sign-off's groups, by unit, by clock-network part and by flop drive |
| `make handoff` | the hand-off views of release 1.5, both grades with eco2 and the derivative, into `build/handoff/1.5/1g0`, `build/handoff/1.5/1g2` and `build/handoff/1.5/rf128` |

`make ci` runs the model tests, the four-state simulations (the lane's coefficient-copy gates
included), the top's bench with coverage and mutants, the lane's own bench with coverage and mutants,
the lane through placement with its equivalence check, early sign-off of both levels, the floorplan
and scan targets of both placed levels with their spares (the top placed against the lane's
floorplan abstract), eco1's, eco2's and eco3's patched function and the equivalence of their
patched synthesis, the equivalence of eco3's revised netlists with its RTL, eco3's new checks on eco2's RTL, the metal revision's equivalence with release 1.2's RTL, and the 1.2 GHz grade's synthesis
with both its levels placed, their early sign-off and their floorplan and scan targets, and the
derivative's synthesis, placement with its equivalence check, early sign-off, floorplan and scan
targets, function with coverage and mutants, read-path cases and mutants and test-mode runs. Its
independent steps run five at a time at fixed thread counts (29 minutes for 26 steps on e85ada7,
beside a clean sign-off run; 19 minutes for the 22 steps of release 1.5 on bf1ff33, beside its
sign-off run). It leaves out the routing, the ECO stages and the whole sign-off runs and own
checks, which `make signoff` runs (149 minutes in the clean run of e85ada7 and 141 in that of
release 1.5, each with CI beside it).

Each release is built from its tag (v1.0 to v1.5).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the chip team's notes in
[doc/integration.rst](doc/integration.rst), the own checks in [doc/checks.rst](doc/checks.rst), the
review table in [doc/design_review.rst](doc/design_review.rst), the releases in
[doc/release_notes.rst](doc/release_notes.rst), and the runs in [runs/](runs/).
