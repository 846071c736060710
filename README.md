# Opaleye-SVR

Opaleye-SVR is the Stokes vector receiver and overlap-save framer of one wavelength in a
self-coherent optical receiver DSP, implemented in ASAP7. It takes 16 Stokes samples per cycle of
its sample clock, rotates them into 8-bit I and Q fields with a tracked 2x3 matrix, and sends blocks
of 256 samples, overlapping by 64, as four half-rate beats of 64 samples every 12 sample cycles. The
design has two levels: the lane partition `svr_lane`, hardened once and placed four times, and the
top `svr_top` with the tracker, the framer with 16 SRAMs, the dividers and an AHB-Lite register
bank. Release 1.3 carries two speed grades of the same function, at 1.000 GHz and at 1.200 GHz, with spare
cells and a metal revision in their base layers and the metal-only fix eco2 applied.

![Routed top level of the 1.0 GHz grade](doc/images/svr_top.png)

The picture is the routed top of the 1.0 GHz grade in release 1.3's outline, from the clean run of
commit 974735a ([runs/release-1.3.rst](runs/release-1.3.rst)), drawn by `flow/common/image.tcl`: the
four lanes along the south edge above the band of port-buffer rows, and the two groups of eight SRAMs at
the ends of the north strip. eco1 and eco2 change nothing visible at this scale; the spares and wires of
eco2 are drawn in [doc/images/svr_top_eco2_spares.png](doc/images/svr_top_eco2_spares.png), from the
same run.

## Release 1.3

Release 1.3 makes the block ready for fixes in metal alone and carries the first such fix. Every level
of both grades holds clusters of spare cells in its base layers, fixed at the floorplan before
placement, and `ID[7:0]` is a metal revision made of one tie cell a bit
([doc/specification.rst](doc/specification.rst), Metal-fix readiness). The functional change `eco2`
adds `STATUS.RESET_SEEN`, a sticky record of the datapath resets that the fabric side sees, and sets
the revision to 0x02. It is an RTL and bench patch in `eco/eco2/` and a scripted stage on the routed
top of each grade that only rewires spare cells and routes the touched nets again: no cell is added,
moved, removed or resized.

- The 1.0 GHz grade has new outlines, because its lane routed at the edge of its band and the spares
  add a point. `svr_top_eco1` is eco1 on the new routed top, and `svr_top_eco2` is eco2 on that.
- The 1.2 GHz grade keeps release 1.2's outlines, and `svr_top_1g2_eco2` is eco2 on its routed top.
- Runs that decided the base layers: [runs/release-1.3-base.rst](runs/release-1.3-base.rst).

State at commit 974735a, from one `make signoff SIGNOFF_OPTIONS="--release -j 5"` in a clean
checkout with an empty build folder, an empty home and an otherwise empty environment (67 minutes,
exit 0; [runs/release-1.3.rst](runs/release-1.3.rst), check lines in
[runs/excerpts/release-1.3.txt](runs/excerpts/release-1.3.txt)):

- **Signed off:** `svr_lane`, `svr_top`, `svr_top_eco1`, `svr_top_eco2`, `svr_lane_1g2`, `svr_top_1g2`
  and `svr_top_1g2_eco2` gave SIGNOFF PASS with the release bars. Both eco2 tops passed their frozen
  table (base layers, ports, pins, pin order, outline) with no cell added, removed, moved or resized.
  `signoff/pending` is empty.
- **Own checks:** flat timing, clock targets, targets (with the spare cells and the setup uncertainty
  by path class), scan shift, Liberty comparison and dividers in phase pass on the released top of each
  grade before eco2 (`svr_top_eco1`, `svr_top_1g2`) and after it, and on the 1.0 GHz base top.
- **Expected failures:** eco1's tests fail on release 1.0, and eco2's run `resetseen` fails on the
  base of release 1.3 in both grades, each by the bench's own verdict.
- **Proofs:** the revision's RTL equals release 1.2's with eco1's patch and without, and eco2's
  reference netlists equal their synthesis and the patched RTL in both grades (equivalence checker).
- CI (`.ci/run`) passed the same commit in a clean clone with an empty home: 13 steps in 862 s, run
  beside the sign-off run.

The commits after 974735a change documents, pictures and the excerpt generator only.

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
| spare cells | a cluster about every 15 um (lane) and 20 um (top) | 12 and 48 clusters; every register within 10.1 and 18.5 um | 12 and 48 clusters; within 10.3 and 18.8 um |
| DRC, LVS, routing | clean | clean | clean |
| dividers in phase | after reset, realignment and short pulses | pass, RTL and netlists | pass, RTL and netlists |
| top Liberty against flat timing | within 5 ps | pass | pass |
| eco2 in metal | no cell added, removed, moved or resized | 0 / 0 / 0 / 0; 11 spares, 24 nets, 186 um of wire | 0 / 0 / 0 / 0; 11 spares, 24 nets, 427 um of wire |

The 1.0 GHz top is eco1 on the rebuilt top, and eco2 on that; eco1 alone and the base top gave the
same setup and hold in their own sign-off runs.

| Power at the workload, TT | 1.0 GHz grade | 1.2 GHz grade |
|---|---|---|
| lane, its own workload run | 6.27 mW | 7.79 mW |
| top with eco2, the four lanes and 2 mW added to each SRAM | 90.28 mW | 103.43 mW |

The SRAM has a typical-only view, read at every corner with a 10% derate, so the figures that
involve the SRAMs (framer paths, IR drop, power) are estimates.

## Release 1.2

Release 1.2 (tag v1.2) carries the two speed grades without spares, from the clean run of commit
3ac08df ([runs/release-1.2.rst](runs/release-1.2.rst)).

## Release 1.1

Release 1.1 (tag v1.1) is release 1.0 with the functional ECO `eco1`: every assertion of
`rst_sample_n` that the synchronizer samples low is a complete datapath reset, whatever its length.
Only the first reset after power-up must still be 12 sample cycles long (specification, Resets,
Short pulses). The change is a patch of the reset sequencer in `eco/eco1/`, applied by make to a
copy of the sources, and a scripted stage on the routed top that adds 33 cells, moves and removes
none ([runs/svr_top_eco1-1.rst](runs/svr_top_eco1-1.rst)). It was signed off from a clean checkout
with the release bars ([runs/release-1.1.rst](runs/release-1.1.rst)).

## Release 1.0

Release 1.0 (tag v1.0) is the first signed-off release, with svr_lane-signoff-5 and svr_top-signoff-9
and the figures of [runs/release-1.0.rst](runs/release-1.0.rst). In release 1.0 `rst_sample_n` must
be low for at least 12 sample cycles. Releases 1.0 to 1.2 are built from their tags; the sources of
release 1.3 build release 1.3.

## Status

Closed: function (model, twelve top bench runs with eco2's `resetseen`, five lane bench runs,
coverage, mutants, gate-level simulation), the equivalence of every final netlist with its reference,
of eco2's reference and synthesized netlists with the patched RTL, and of the metal revision's RTL with
release 1.2's, the four-state simulations, the layout of every level of both grades with spares and of
both ECOs, every sign-off check of the seven configurations with the release bars, and the own checks
on the released top of each grade before and after eco2, all from one clean run of commit 974735a. Each
own check was seen to fail on a planted fault or a bad input, the spare and uncertainty targets
included.

Open: nothing in `signoff/pending`.

Listed weaknesses rather than unmet targets:
- the 1.2 GHz top routes at 53.82% of its free area, 0.18 points inside its band, and its eco2 added no
  cell, so the figure stands for release 1.3;
- a spare TIEHI has no net in the base, and sign-off counts a cell with no connected pin as absent, so a
  revision bit that goes to 1 takes a spare inverter on its tie-low net instead;
- the equivalence checker could not prove the routed eco2 netlists against the patched RTL directly
  (inconclusive, with and without hints); the proof goes through the sign-off's comparison of the
  layout with the reference netlist, and the checker's proofs of the reference against the synthesis and
  of the synthesis against the RTL;
- the sign-off equivalence check failed the 1.0 GHz eco2 layout with its default draw while the start
  carried release 1.0's register names, and passed with another draw; the reference netlist now takes
  the start's names;
- STATUS.PHASE_MISMATCH cannot be provoked from the top's ports, so no test sets it;
- mutants of the top that no port-level stimulus can tell apart survive: the SRAM mask tie (already
  1), a lost reset of one lane product register (the lane's own bench catches it), and the reset value
  of the request guard `request_cleared`;
- a test-mode select of the top's quarter-rate mux stuck at 0 on both pins is not caught;
- the first datapath reset after power-up must still be 12 cycles long, because the extension
  registers start unknown;
- the timing and power of the SRAMs rest on a typical-only view;
- the sign-off comparison of the final netlists with the RTL rests about 432 of the lane's 4,426
  points (multiplier products) and 164 of the top's on random cycles rather than a proof; the
  comparison with the reference netlists is a full proof;
- the lanes' views are written in func mode only, and flat timing read the lanes' sums into the
  tracker 17 ps worse in shift than the top alone at 1.2 GHz; the grade's closing stage keeps extra hold
  there;
- the delay cells behind the divider flops are used in the 1.2 GHz grade only.

The RTL changed after release 1.2 only by the revision wrapper, proved equal to release 1.2's RTL;
eco1 and eco2 change it through their patches.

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

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the chip team's notes in
[doc/integration.rst](doc/integration.rst), the own checks in [doc/checks.rst](doc/checks.rst), the
review table in [doc/design_review.rst](doc/design_review.rst), and the runs in [runs/](runs/).
