# Opaleye-SVR

Opaleye-SVR is the Stokes vector receiver and overlap-save framer of one wavelength in a
self-coherent optical receiver DSP, implemented in ASAP7 at a 1.000 GHz sample clock. It takes 16
Stokes samples per cycle, rotates them into 8-bit I and Q fields with a tracked 2x3 matrix, and
sends blocks of 256 samples, overlapping by 64, as four half-rate beats of 64 samples every 12
sample cycles. The design has two levels: the lane partition `svr_lane`, hardened once and placed
four times, and the top `svr_top` with the tracker, the framer with 16 SRAMs, the dividers and an
AHB-Lite register bank.

![Routed top level](doc/images/svr_top.png)

The picture is the routed top of run svr_top-signoff-5, with the four lanes along the south edge and
the two groups of eight SRAMs at the ends of the north strip.

## Targets and results

All figures come from the lane layout of commit 37c097c (run svr_lane-signoff-2) and the top layout
of the commit that adds this table (run svr_top-signoff-5); the records are in [runs/](runs/). Slack is from the
sign-off command at SS (setup) and FF (hold) with extracted parasitics and 5% OCV; the clock, flat
timing and target rows are the project's own checks on the same layouts.

| Target | Specification | Measured | Met |
|---|---|---|---|
| sample clock | 1.000 GHz | lane setup +37.9 ps, top setup +14.4 ps | yes |
| hold at SS and FF | 8 ps uncertainty | lane +9.9 ps, top +7.1 ps | yes |
| boundary crossings, flat | one sample period | every crossing of every lane met at SS and FF | yes |
| flat timing, all paths | no negative slack | hold -37 ps (shift SS), -12 ps (func SS), into the top's own flops | no |
| block rate | one block every 12 cycles | 12.0 (bench workload) | yes |
| rotation loop | at most 28 cycles | 25 (bench loop) | yes |
| insertion delay | 600 ps sample, 700 ps divided | 464 ps sample, 476 ps divided (SS) | yes |
| skew within a clock | 100 ps | clk_sample 100.8 ps, clk_half 102.1 ps (SS) | no |
| skew across the five quarter-rate trees | 100 ps | 75 ps (SS) | yes |
| sample-to-divided skew per lane | 100 ps | at most 91 ps (SS) | yes |
| outline | 2:1 rectangle | 228.042 x 113.940 um (25,983 um2), lanes 49.302 x 56.160 um | yes |
| lane utilization | 58 % (routed within 2 points) | 57.7 % placed, 59.2 % routed | yes |
| top utilization | 52 % (routed within 2 points) | 52.0 % placed, 53.9 % routed | yes |
| channels | at most 12 um | 6.4 to 6.9 um | yes |
| layers | lanes to M6, top to M7 with one M7 track in three kept | lanes M6; top M7, no signal track in the kept class | yes |
| SLVT share | at most 25 % | lane 9.7 %, top 16.8 % | yes |
| static IR drop | 0.5 % lane, 2.0 % top | 0.29 %, 1.66 % | yes |
| scan chains | at most 400 flops | 177 to 242, 40 chains, shift simulation passes | yes |
| port buffers | a buffer at every port | 269 Stokes ports meet the lanes' pins directly | no |
| planned cells | 9,300 a lane (at most 18,000), 20,800 top own | 9,303 a lane, 20,754 top own | yes |
| DRC, LVS, routing | clean | 0 violations, LVS clean at both levels | yes |

The SRAM timing and power rest on the macro's typical-only view with 10% derate, so the figures that
involve the SRAMs (framer paths, IR drop, power) are estimates.

## Status

`svr_lane` is signed off: its whole sign-off run gives SIGNOFF PASS. `svr_top` is not signed off:
its whole run gives SIGNOFF OPEN with one open check, the port buffers of the Stokes inputs, and two
of the project's own checks are open. Each open item stands in [signoff/pending](signoff/pending) with
its figure.

Closed:
- function: model, nine bench runs of the top and three of the lane, coverage 98.7% of lines and 97.5%
  of branches at the top (100% at the lane), mutants at both levels, gate-level simulation, equivalence
  of the final netlists with the synthesized ones and with the RTL;
- the four-state simulations: every control output known after the minimum resets, and all six
  dividers in phase after reset and after realignments written over AHB-Lite;
- layout of both levels: placement, grid, routing, DRC, LVS, IR drop, power, crossings, constraints,
  every slack figure of the sign-off command.

Open:
- `svr_top:electrical`, port buffers: the lanes stand on the core's south edge with no row under
  them; the planned fix is two rows under each lane and a die 2.2 um taller;
- flat timing: hold into the top's own flops from its scan and AHB inputs, -37 ps at most;
- clock targets: path skew within clk_sample (100.8 ps) and clk_half (102.1 ps) at SS, on paths that
  end at the SRAM clock pins, which the tree feeds about 95 ps early for their hold;
- at a release only a level's own bench counts, and the lane's own bench is the top's bench, whose
  mutants alone catch 65% of the lane's control mutants (70% needed);
- surviving mutants with no test that can reach them from the ports: a mask tie stuck at its own
  value, test-mode selects stuck at 0, the request guard after a datapath reset (it needs a
  synchronizer that resolves late), and the GAIN holding register's load inverted;
- STATUS.PHASE_MISMATCH cannot be provoked from the top's ports, so no test sets it.

RTL freeze: the RTL is frozen from commit 5abebe9 on, with the die outline 228.042 x 113.940 um
(25,983 um2). Later RTL changes need a reason from a report, a review or a failing test.

## Building

The flow needs the installed sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst) with their versions, OpenROAD and
KLayout for pictures and the GDS merge, and the ASAP7 platform under `$FLOW_HOME`. `build/` is a
link to a folder outside the checkout, made by hand (`ln -s /var/cache/opaleye/build build`), or a
plain folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, four-state simulations, the bench with coverage and mutants, the lane through placement with its equivalence check, early sign-off of both levels and the lane's floorplan targets |
| `make` | both levels through placement, and the lane's views |
| `make svr_lane-final svr_top-final` | both levels to GDS |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on `svr_lane` then `svr_top`, and the project's own checks (`make own-checks`) |

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), and the runs are recorded in [runs/](runs/).
