# Opaleye-SVR

Opaleye-SVR is the Stokes vector receiver and overlap-save framer of one wavelength in a
self-coherent optical receiver DSP, implemented in ASAP7. It takes 16 Stokes samples per cycle of
its sample clock, rotates them into 8-bit I and Q fields with a tracked 2x3 matrix, and sends blocks
of 256 samples, overlapping by 64, as four half-rate beats of 64 samples every 12 sample cycles. The
design has two levels: the lane partition `svr_lane`, hardened once and placed four times, and the
top `svr_top` with the tracker, the framer with 16 SRAMs, the dividers and an AHB-Lite register
bank. Release 1.2 carries two speed grades of the same function, at 1.000 GHz and at 1.200 GHz.

![Routed top level of the 1.2 GHz grade](doc/images/svr_top_1g2.png)

The picture is the routed top of the 1.2 GHz grade from the clean run of release 1.2 (commit 3ac08df,
[runs/release-1.2.rst](runs/release-1.2.rst)), drawn by `flow/common/image.tcl`: the four lanes along the south edge above the
band of port-buffer rows, and the two groups of eight SRAMs at the ends of the north strip.

## Release 1.2

Both grades have the function, ports, pin orders, clock names, modes and testbench of release 1.1
(release 1.0 with `eco1`). Their constraints follow the specification's setup uncertainty rule, 3%
of the capture period within a clock and 3% of the sample period across ratios, which release 1.1's
constraints met only across ratios. Release 1.1's signed-off layouts were timed once under the rule
without a rebuild and pass every timing check
([runs/release-1.1-uncertainty.rst](runs/release-1.1-uncertainty.rst)); release 1.1 stays at its
tag.

- The 1.0 GHz grade is release 1.1 rebuilt under the rule: `svr_lane` and `svr_top` in release 1.1's
  outlines, and `eco1` applied to the new routed top (`svr_top_eco1`).
- The 1.2 GHz grade (`svr_lane_1g2`, `svr_top_1g2`) builds release 1.1's RTL unchanged at a
  0.8333 ns sample clock, in outlines derived from its own area, with a closing stage on the routed
  top ([runs/svr_1g2-closure.rst](runs/svr_1g2-closure.rst)). The tracker's rotation recurrence,
  expected to miss by about 440 ps, met its quarter cycle by implementation, so the rotation loop
  stays at 25 cycles.

State at commit 3ac08df, from one `make signoff SIGNOFF_OPTIONS="--release -j 5"` in a clean
checkout with an empty build folder, an empty home and an otherwise empty environment (43 minutes,
exit 0; [runs/release-1.2.rst](runs/release-1.2.rst), check lines in
[runs/excerpts/release-1.2.txt](runs/excerpts/release-1.2.txt)):

- **Signed off:** `svr_lane`, `svr_top`, `svr_top_eco1` (the 1.0 GHz grade's top: eco1 on the
  rebuilt top, frozen and goals included), `svr_lane_1g2` and `svr_top_1g2` gave SIGNOFF PASS with
  the release bars. `signoff/pending` is empty.
- **Own checks:** flat timing, clock targets, targets, scan shift, Liberty comparison and dividers
  in phase pass on the 1.0 GHz top before and after eco1 and on the 1.2 GHz top, and eco1's new
  tests fail on release 1.0 as they must.
- **Changed since the first clean run of release 1.2:** placement's setup repair of the 1.2 GHz top
  now sizes cells within their threshold voltage, which took the placed top from 25.4% to 18.5% SLVT;
  the new placement raised the grade's static drop to 2.05%, and the grade's M8 straps now start
  lower, at the same pitch, so that each supply has six, with M8 and M9 2.0 um wide: 1.75%
  ([runs/svr_1g2-closure.rst](runs/svr_1g2-closure.rst)). The grade's top gave up 33 ps of setup
  slack to the sizing-only placement repair (+61.3 to +28.0 ps).


| Target | Specification | 1.0 GHz grade | 1.2 GHz grade |
|---|---|---|---|
| sample clock | 1.000 GHz / 1.200 GHz | 1.000 GHz | 1.200 GHz |
| setup at SS, lane / top | uncertainty by the rule | +37.3 ps / +67.8 ps | +13.4 ps / +28.0 ps |
| hold at SS and FF, lane / top | 8 ps uncertainty | +10.3 ps / +10.0 ps | +10.2 ps / +9.3 ps |
| flat timing, every path and crossing | no negative slack | worst setup +35 ps, hold +4 ps | worst setup +21 ps, hold +3 ps |
| Stokes port to lane pin | 70 ps at SS | at most 66.8 ps | at most 66.7 ps |
| block rate | one block every 12 cycles | 12.0 | 12.0 |
| rotation loop | at most 28 cycles | 25 | 25 |
| insertion delay, clk_sample at SS | 600 ps (700 divided) | 390 to 400 ps | 378 to 387 ps |
| skew within a clock at SS | 100 ps | at most 26.7 ps | at most 13.1 ps |
| skew across the five quarter-rate trees at SS | 100 ps | 11.7 ps | 45.1 ps |
| sample-to-divided skew per lane | 100 ps | at most 20.1 ps | at most 47.4 ps |
| outline, top | 2:1, lanes in a row on the south edge | 230.256 x 115.020 um (26,484 um2), as release 1.1 | 235.278 x 117.720 um (27,697 um2) |
| outline, lane | 58% routed (within 2 points) | 49.302 x 56.160 um, 59.91% | 50.706 x 58.050 um, 58.04% |
| top utilization | 52% of the free area (within 2 points) | 52.12% | 53.64% |
| channels | at most 12 um | 6.86 to 7.29 um | 6.75 to 7.18 um |
| layers and kept M7 tracks | lanes to M6, top to M7, one M7 track in three kept | 1,027 of 1,200 kept tracks open, none with metal | 1,054 of 1,226 kept tracks open, none with metal |
| SLVT share, top | at most 25% at each stage | 13.6% routed, 15.4% placed | 16.5% routed, 18.5% placed |
| static IR drop, lane / top | 0.5% / 2.0% | 0.25% / 1.76% | 0.29% / 1.75% |
| scan chains | at most 400 flops | 177 to 180 (lane), 238 to 242 (top) | 177 to 180 (lane), 243 (top) |
| DRC, LVS, routing | clean | clean | clean |
| dividers in phase | after reset, realignment and short pulses | pass, RTL and netlists | pass, RTL and netlists |
| top Liberty against flat timing | within 5 ps | pass | pass |
| eco1 on the routed top | at most 53 cells added, none moved or removed | 33 added, 0 moved, 0 removed, 78 nets rerouted; setup +67.5 ps, hold +10.0 ps, 90.31 mW, IR 1.76% | - |

The 1.0 GHz column gives the rebuilt top before eco1, as its own sign-off run measured it; the
release's 1.0 GHz top is that top with eco1, whose own figures are in the last row.

| Power at the workload, TT | 1.0 GHz grade | 1.2 GHz grade |
|---|---|---|
| lane, its own workload run | 6.29 mW | 7.75 mW |
| top with the four lanes and 2 mW added to each SRAM | 90.29 mW | 103.46 mW |
| each SRAM by its view | 1.68 mW | 1.99 mW |

Power rises by 15% from 1.0 to 1.2 GHz, less than the clock, because the 2 mW SRAM allowance and the
leakage do not scale.

The SRAM has a typical-only view, read at every corner with a 10% derate, so the figures that
involve the SRAMs (framer paths, IR drop, power) are estimates.

## Release 1.1

Release 1.1 (tag v1.1) is release 1.0 with the functional ECO `eco1`: every assertion of
`rst_sample_n` that the synchronizer samples low is a complete datapath reset, whatever its length.
Only the first reset after power-up must still be 12 sample cycles long (specification, Resets,
Short pulses). The change is a patch of the reset sequencer in `eco/eco1/`, applied by make to a
copy of the sources, and a scripted stage on the routed top that adds 33 cells, moves and removes
none ([runs/svr_top_eco1-1.rst](runs/svr_top_eco1-1.rst)). It was signed off from a clean checkout
with the release bars ([runs/release-1.1.rst](runs/release-1.1.rst)).

## Release 1.0

Release 1.0 stays buildable and signed off: `make` still builds its databases from the frozen RTL
and scripts, and `make handoff-1.0` writes its views. Both levels give SIGNOFF PASS with the
release bars (svr_lane-signoff-5 and svr_top-signoff-9), with setup +57.6 ps and hold +9.4 ps at
the top and the figures of [runs/release-1.0.rst](runs/release-1.0.rst). In release 1.0
`rst_sample_n` must be low for at least 12 sample cycles, and shorter pulses can leave the framer,
the handshake or the dividers in a wrong state.

## Status

Closed: function (model, eleven top bench runs and five lane bench runs, coverage, mutants at both
levels, gate-level simulation, equivalence of the final netlists), the four-state simulations, the
layout of every level of both grades and of the ECO, every sign-off check of `svr_lane`, `svr_top`,
`svr_top_eco1`, `svr_lane_1g2` and `svr_top_1g2` with the release bars, and the own checks on the
tops of both grades, all from one clean run of commit 3ac08df. Each own check was seen to fail on a
planted fault or a bad input.

Open: nothing in `signoff/pending`.

Listed weaknesses rather than unmet targets:
- STATUS.PHASE_MISMATCH cannot be provoked from the top's ports, so no test sets it;
- mutants of the top that no port-level stimulus can tell apart survive: the SRAM mask tie (already
  1), a lost reset of one lane product register (reaches only a cycle that is never accepted; the
  lane's own bench catches it), and from release 1.1 on the reset value of the request guard
  `request_cleared` (every datapath reset outlasts the fabric side's drop of `req`);
- a test-mode select of the top's quarter-rate mux stuck at 0 on both pins is not caught;
- the first datapath reset after power-up must still be 12 cycles long, because the extension
  registers start unknown;
- in the shortreset run the simulator always resolved a pulse edge on a sampling edge one way;
- the timing and power of the SRAMs rest on a typical-only view;
- in both grades the sign-off comparison of the final netlists with the RTL rests 431 or 432 of the
  lane's 4,426 points (multiplier products) and 164 of the top's (the tracker's carrier power) on
  random cycles rather than a proof; the comparison with the synthesized netlists is a full proof;
- the 1.0 GHz lane routes at 59.91% of release 1.1's outline, at the edge of its band;
- the delay cells behind the divider flops are used in the 1.2 GHz grade only, where the divider's
  neighbours needed them;
- CI also synthesizes and places the 1.2 GHz grade (the whole test command took 572 s in a clean
  checkout of commit 3ac08df), and its floorplan script reads the 1.0 GHz grade's settings only.

RTL freeze: the RTL is frozen from commit 5abebe9 on; release 1.1 changes it only through the patch in
`eco/eco1/`, and the 1.2 GHz grade not at all.

## Building

The flow needs the installed sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst) with their versions, OpenROAD and
KLayout for pictures and the GDS merge, and the ASAP7 platform under `$FLOW_HOME`. `build/` is a
link to a folder outside the checkout, made by hand (`ln -s /var/cache/opaleye/build build`), or a
plain folder. The layout tools run at four threads, which every stage's input hash includes, since
their results repeat exactly only at the same count.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, four-state simulations, the bench with coverage and mutants, the lane through placement with its equivalence check, early sign-off of both levels, the floorplan and scan targets of both placed levels (the top placed against the lane's floorplan abstract), eco1's patched function (four-state simulations, bench, coverage, mutants) and the equivalence of its patched synthesis, and the 1.2 GHz grade's synthesis with both its levels placed and their early sign-off |
| `make` | both levels of the 1.0 GHz grade through placement, and the lane's views |
| `make svr_lane-final svr_top-final` | both levels of the 1.0 GHz grade to GDS |
| `make eco1` | the patched copy, its synthesis and the ECO stage on the routed top of the 1.0 GHz grade, to GDS |
| `make svr_lane_1g2-final svr_top_1g2-final` | both levels of the 1.2 GHz grade to GDS (any stage as `svr_lane_1g2-STAGE`) |
| `make signoff` | every level of both grades from a clean checkout to GDS, the sign-off command on `svr_lane`, `svr_top`, `svr_top_eco1`, `svr_lane_1g2` and `svr_top_1g2`, the own checks on the tops of both grades (`make own-checks`, `make eco1-own-checks`, `make 1g2-own-checks`), and eco1's shortreset run and dividers simulation on the RTL of release 1.0, where they must fail; the two grades run side by side into `build/signoff-1g0.log` and `build/signoff-1g2.log` |
| `make handoff` | the hand-off views of both grades of release 1.2 into `build/handoff/1.2/1g0` and `build/handoff/1.2/1g2` |
| `make handoff-1.0` | the hand-off views of release 1.0 into `build/handoff/1.0` |

CI leaves out the routing of every level, the ECO stage, the grade's closing stage and the whole
sign-off runs and own checks, which took 43 minutes together in the clean run of release 1.2;
`make signoff` runs them.
The ECO stage needs the routed top of the 1.0 GHz grade, which CI does not build, so CI checks eco1
only on its patched sources and their synthesis. The floorplan and scan targets script of CI reads
the 1.0 GHz grade's settings only, so the grade's placed levels are held to those targets by the own
targets check of `make signoff`, not in CI.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the chip team's notes in
[doc/integration.rst](doc/integration.rst), the own checks in [doc/checks.rst](doc/checks.rst), the
review table in [doc/design_review.rst](doc/design_review.rst), and the runs in [runs/](runs/).
