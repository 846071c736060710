# Opaleye-SVR

Opaleye-SVR is the Stokes vector receiver and overlap-save framer of one wavelength in a
self-coherent optical receiver DSP, implemented in ASAP7 at a 1.000 GHz sample clock. It takes 16
Stokes samples per cycle, rotates them into 8-bit I and Q fields with a tracked 2x3 matrix, and
sends blocks of 256 samples, overlapping by 64, as four half-rate beats of 64 samples every 12
sample cycles. The design has two levels: the lane partition `svr_lane`, hardened once and placed
four times, and the top `svr_top` with the tracker, the framer with 16 SRAMs, the dividers and an
AHB-Lite register bank.

![Routed top level, release 1.1](doc/images/svr_top_eco1.png)

The picture is the routed top of release 1.1 (run svr_top_eco1-signoff-1), drawn by
`eco/eco1/image.tcl`: the four lanes along the south edge above the band of port-buffer rows, and
the two groups of eight SRAMs at the ends of the north strip. The 33 cells that eco1 added stand in
the strip above the west lane ([doc/images/svr_top_eco1_cells.png](doc/images/svr_top_eco1_cells.png)).

## Release 1.1

Release 1.1 is release 1.0 with the functional ECO `eco1`: every assertion of `rst_sample_n` that
the synchronizer samples low is a complete datapath reset, whatever its length, and a pulse that it
never samples low has no effect. Only the first reset after power-up must still be 12 sample cycles
long (specification, Resets, Short pulses). The change is a patch of the reset sequencer in
`eco/eco1/`, applied by make to a copy of the sources, and a scripted stage on the routed top of
release 1.0 that adds 33 cells, moves and removes none, and reroutes 53 nets
([runs/svr_top_eco1-1.rst](runs/svr_top_eco1-1.rst)). The lane is that of release 1.0.

Release 1.1 is signed off. `svr_top_eco1` gives SIGNOFF PASS in a whole run (svr_top_eco1-signoff-1,
figures recorded in [runs/signoff.csv](runs/signoff.csv)), and `make signoff` from a clean checkout
of commit dc702ef with the release bars gave SIGNOFF PASS at `svr_lane`, `svr_top` and
`svr_top_eco1`, every own check passed on both tops, and all three GDS files came out byte for byte
as in this README's runs ([runs/release-1.1.rst](runs/release-1.1.rst)). The pending list is empty.
The ECO layout was built from commit 18f089f, and no later commit changes it. The own-check figures
below come from that clean run, whose flat sessions read the sign-off exports of both levels.

| Target | Specification | Release 1.1 | Run | Met |
|---|---|---|---|---|
| frozen start | ports, pins, pin order, outline, placement and clock tree of release 1.0 | unchanged; 12 new flops on the clock tree, as listed | svr_top_eco1-signoff-1 | yes |
| ECO size | at most 53 cells added (the patch's 35 synthesized cells and half again), none moved or removed | 33 added, 0 moved, 0 removed, 53 nets rerouted | same | yes |
| equivalence | ECO netlist equal to the synthesized patched RTL | 1,980 registers and 1,061 outputs proved | same | yes |
| short resets | a complete reset for any sampled pulse | bench run shortreset passes on the patched RTL and the ECO netlist, fails on release 1.0 | same | yes |
| sample clock, setup at SS | 1.000 GHz | lane +36.6 ps, top +57.4 ps | svr_lane-signoff-4, svr_top_eco1-signoff-1 | yes |
| hold at SS and FF | 8 ps uncertainty | lane +10.5 ps, top +9.4 ps | same | yes |
| flat timing, every path and crossing | no negative slack | worst setup +29 ps, worst hold +10 ps | own check, clean run of release 1.1 | yes |
| Stokes port to lane pin | 70 ps | at most 59.2 ps (SS) | same | yes |
| block rate | one block every 12 cycles | 12.0 (bench workload) | svr_top_eco1-signoff-1 | yes |
| rotation loop | at most 28 cycles | 25 (bench loop) | same | yes |
| insertion delay | 600 ps sample, 700 ps divided | 368 ps sample, 369 ps divided (SS) | own check, clean run of release 1.1 | yes |
| skew within a clock | 100 ps | clk_sample 33.5 ps (27.5 in release 1.0, the new flops on one leaf), clk_half 4.2 ps (SS) | same | yes |
| skew across the five quarter-rate trees | 100 ps | 21.4 ps (SS) | same | yes |
| sample-to-divided skew per lane | 100 ps | at most 37.8 ps (SS), 10.2 ps (FF), as release 1.0 | same | yes |
| outline | 2:1, at most 26,600 um2 | 230.256 x 115.020 um (26,484 um2), as release 1.0 | svr_top_eco1-signoff-1 | yes |
| top utilization | 52 % of the free area (routed within 2 points) | 51.85 % routed | own check targets | yes |
| layers | top to M7 with one M7 track in three kept | 3,002 of 3,598 M7 tracks free, none in the kept class | own check targets | yes |
| SLVT share | at most 25 % | top 10.3 % | own check targets | yes |
| static IR drop | 2.0 % top | 1.76 % | svr_top_eco1-signoff-1 | yes |
| power at the workload | reported | 89.86 mW with the lanes (89.84 in release 1.0) | same | - |
| scan chains | at most 400 flops | 238 to 254 in the top, the 12 new flops on chain 38; shift simulation passes | own check scan-shift | yes |
| DRC, LVS, routing | clean | 0 violations, LVS clean | svr_top_eco1-signoff-1 | yes |
| dividers in phase | after reset, realignment and short pulses | all six, patched RTL and ECO netlist; fails on release 1.0 | own check dividers | yes |
| top Liberty against flat timing | within 5 ps | at most 0.9 ps, SS and FF | own check liberty-check | yes |

The SRAM has a typical-only view, read at every corner with a 10% derate, so the figures that
involve the SRAMs (framer paths, IR drop, power) are estimates. Each SRAM draws 1.68 mW at the
workload, below the 2 mW on which the IR limit rests.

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
layout of both levels and of the ECO, every sign-off check of `svr_lane`, `svr_top` and
`svr_top_eco1`, the own checks (flat timing, clock targets, targets, scan shift, Liberty comparison,
dividers in phase) on both tops, each seen to fail on a planted fault, and the hand-off views of
both releases.

Open, as listed weaknesses rather than unmet targets:
- STATUS.PHASE_MISMATCH cannot be provoked from the top's ports, so no test sets it;
- mutants of the top that no port-level stimulus can tell apart survive: the SRAM mask tie (already
  1), a lost reset of one lane product register (reaches only a cycle that is never accepted; the
  lane's own bench catches it), and in release 1.1 the reset value of the request guard
  `request_cleared` (every datapath reset now outlasts the fabric side's drop of `req`);
- a test-mode select of the top's quarter-rate mux stuck at 0 on both pins is not caught;
- the first datapath reset after power-up must still be 12 cycles long, because the extension
  registers start unknown;
- in the shortreset run the simulator always resolved a pulse edge on a sampling edge one way, so
  the other outcome of such a pulse is covered by reasoning and gate-level simulation, not by a
  case of its own;
- the timing and power of the SRAMs rest on a typical-only view.

RTL freeze: the RTL is frozen from commit 5abebe9 on, and release 1.1 changes it only through the
patch in `eco/eco1/`.

## Building

The flow needs the installed sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst) with their versions, OpenROAD and
KLayout for pictures and the GDS merge, and the ASAP7 platform under `$FLOW_HOME`. `build/` is a
link to a folder outside the checkout, made by hand (`ln -s /var/cache/opaleye/build build`), or a
plain folder. The layout tools run at four threads, which every stage's input hash includes, since
their results repeat exactly only at the same count.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, four-state simulations, the bench with coverage and mutants, the lane through placement with its equivalence check, early sign-off of both levels, the floorplan and scan targets of both placed levels (the top placed against the lane's floorplan abstract), and eco1's patched function (four-state simulations, bench, coverage, mutants) and the equivalence of its patched synthesis |
| `make` | both levels through placement, and the lane's views |
| `make svr_lane-final svr_top-final` | both levels of release 1.0 to GDS |
| `make eco1` | the patched copy, its synthesis and the ECO stage on the routed top of release 1.0, to GDS |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on `svr_lane`, `svr_top` and `svr_top_eco1`, the own checks on both tops (`make own-checks`, `make eco1-own-checks`), and eco1's shortreset run and dividers simulation on the RTL of release 1.0, where they must fail (`make eco1-on-release-1.0`) |
| `make handoff` | the hand-off views of release 1.1 into `build/handoff/1.1` |
| `make handoff-1.0` | the hand-off views of release 1.0 into `build/handoff/1.0` |

CI leaves out the routing of both levels, the ECO stage and the whole sign-off runs, which take
over an hour together; `make signoff` runs them. The ECO stage needs the routed top of release
1.0, which CI does not build, so CI checks eco1 only on its patched sources and their synthesis.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the chip team's notes in
[doc/integration.rst](doc/integration.rst), the own checks in [doc/checks.rst](doc/checks.rst), the
review table in [doc/design_review.rst](doc/design_review.rst), and the runs in [runs/](runs/).
