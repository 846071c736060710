# Opaleye-SVR

Opaleye-SVR is the Stokes vector receiver and overlap-save framer of one wavelength in a
self-coherent optical receiver DSP, implemented in ASAP7 at a 1.000 GHz sample clock. It takes 16
Stokes samples per cycle, rotates them into 8-bit I and Q fields with a tracked 2x3 matrix, and
sends blocks of 256 samples, overlapping by 64, as four half-rate beats of 64 samples every 12
sample cycles. The design has two levels: the lane partition `svr_lane`, hardened once and placed
four times, and the top `svr_top` with the tracker, the framer with 16 SRAMs, the dividers and an
AHB-Lite register bank.

![Routed top level](doc/images/svr_top.png)

The picture is the routed top of runs svr_top-signoff-8 and 9, drawn by `flow/common/image.tcl`: the four
lanes along the south edge above the band of port-buffer rows, and the two groups of eight SRAMs at
the ends of the north strip.

## Release 1.0

Release 1.0 is signed off at both levels. Both give SIGNOFF PASS in whole runs of the sign-off
command with the release bars (svr_lane-signoff-5 and svr_top-signoff-9), every own check passes,
and the pending list is empty. `make signoff` from a clean checkout repeated every figure and both
GDS files byte for byte ([runs/release-1.0.rst](runs/release-1.0.rst)). The layouts were built from commit 4196db6, and no later
commit changes a layout. The figures below come from the whole runs svr_lane-signoff-4 and
svr_top-signoff-8, whose figures are recorded in [runs/signoff.csv](runs/signoff.csv), and from the
own checks on the same layouts; the records are in [runs/](runs/).

| Target | Specification | Measured | Run | Met |
|---|---|---|---|---|
| sample clock, setup at SS | 1.000 GHz | lane +36.6 ps, top +57.6 ps | svr_lane-signoff-4, svr_top-signoff-8 | yes |
| hold at SS and FF | 8 ps uncertainty | lane +10.5 ps, top +9.4 ps | same | yes |
| flat timing, every path and crossing | no negative slack | worst setup +29 ps, worst hold +10 ps | own check on svr_top-signoff-8 | yes |
| Stokes port to lane pin | 70 ps (lane's 0.47 ns less the die's 0.40 ns) | at most 59.2 ps (SS) | same | yes |
| block rate | one block every 12 cycles | 12.0 (bench workload) | svr_top-signoff-8 | yes |
| rotation loop | at most 28 cycles | 25 (bench loop) | svr_top-signoff-8 | yes |
| insertion delay | 600 ps sample, 700 ps divided | 360 ps sample, 369 ps divided (SS) | own check on svr_top-signoff-8 | yes |
| skew within a clock | 100 ps | clk_sample 27.5 ps, clk_half 4.2 ps (SS) | same | yes |
| skew across the five quarter-rate trees | 100 ps | 21.4 ps (SS) | same | yes |
| sample-to-divided skew per lane | 100 ps | at most 37.8 ps (SS), 10.2 ps (FF), table below | same | yes |
| outline | 2:1, at most 26,600 um2 (top), 2,830 um2 (lane) | 230.256 x 115.020 um (26,484 um2); lane 49.302 x 56.160 um (2,769 um2) | svr_top-signoff-8 | yes |
| lane utilization | 58 % (routed within 2 points) | 57.7 % placed, 59.1 % routed | own check targets | yes |
| top utilization | 52 % of the free area (routed within 2 points) | 50.2 % placed, 51.8 % routed | own check targets | yes |
| channels | at most 12 um | 6.86 to 7.29 um | own check targets | yes |
| layers | lanes to M6, top to M7 with one M7 track in three kept | lanes M6; top M7, 3,005 of 3,598 M7 tracks free, none in the kept class | own check targets | yes |
| SLVT share | at most 25 % | lane 10.6 %, top 10.3 % | own check targets | yes |
| static IR drop | 0.5 % lane, 2.0 % top | 0.24 %, 1.76 % | svr_lane-signoff-4, svr_top-signoff-8 | yes |
| power at the workload | reported | lane 6.2 mW, top 89.8 mW with the lanes | same | - |
| scan chains | at most 400 flops | 177 to 242, 40 chains, shift simulation passes | own checks | yes |
| port buffers | a buffer at every port | every port, the Stokes ports in the band under their lane | svr_top-signoff-8 | yes |
| planned cells | 9,300 a lane (at most 18,000), 20,800 top own | 9,312 a lane, 20,754 top own (synthesis) | same | yes |
| DRC, LVS, routing | clean | 0 violations, LVS clean at both levels | same | yes |
| dividers in phase | after reset and realignment | all six, RTL and final netlists | own check dividers | yes |
| top Liberty against flat timing | within 5 ps | at most 0.9 ps, SS and FF | own check liberty-check | yes |

Sample-to-divided skew of each lane, in ps over all paths, from the clock-targets check on the
layouts of svr_lane-signoff-4 and svr_top-signoff-8 (limit 100 ps):

| Lane | sample to divided, SS | divided to sample, SS | sample to divided, FF | divided to sample, FF |
|---|---|---|---|---|
| u_lane0 | 14.8 to 18.1 | -34.7 to -28.9 | 6.9 to 10.2 | -1.1 to 3.4 |
| u_lane1 | 14.7 to 18.1 | -35.3 to -29.5 | 6.9 to 10.2 | -1.7 to 2.8 |
| u_lane2 | 14.8 to 18.1 | -37.1 to -31.2 | 6.9 to 10.2 | -3.2 to 1.4 |
| u_lane3 | 14.8 to 18.1 | -37.8 to -32.0 | 6.9 to 10.2 | -3.9 to 0.6 |

The SRAM has a typical-only view, read at every corner with a 10% derate, so the figures that
involve the SRAMs (framer paths, IR drop, power) are estimates. Each SRAM draws 1.68 mW at the
workload, below the 2 mW on which the IR limit rests. Sign-off adds the 2 mW allowance to each SRAM's
own power, so the static drop of 1.76 % is taken at 3.68 mW an SRAM.

## Status

Closed: function (model, eleven top bench runs and five lane bench runs, coverage, mutants at both
levels by each level's own bench, gate-level simulation, equivalence of the final netlists), the
four-state simulations, the layout of both levels, every sign-off check of both levels, the own
checks (flat timing, clock targets, targets, scan shift, Liberty comparison, dividers in phase),
each seen to fail on a planted fault, and the hand-off views.

Open, as listed weaknesses rather than unmet targets:
- STATUS.PHASE_MISMATCH cannot be provoked from the top's ports, so no test sets it;
- two mutants of the top survive because no port-level stimulus can tell them apart (the SRAM
  mask tie already drives 1; a lost reset of one lane product register reaches only a cycle that
  is never accepted, and the lane's own bench catches it);
- a test-mode select of the top's quarter-rate mux stuck at 0 on both pins is not caught;
- datapath resets shorter than the specified 12 cycles can leave the framer, the handshake or the
  dividers in a wrong state (outside the specification, shown by the bench run shortreset);
- the timing and power of the SRAMs rest on a typical-only view.

RTL freeze: the RTL is frozen from commit 5abebe9 on. The outline of the top grew after the freeze
by a band of eight rows under the lanes, within the die-area goal.

## Building

The flow needs the installed sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst) with their versions, OpenROAD and
KLayout for pictures and the GDS merge, and the ASAP7 platform under `$FLOW_HOME`. `build/` is a
link to a folder outside the checkout, made by hand (`ln -s /var/cache/opaleye/build build`), or a
plain folder. The layout tools run at four threads, which every stage's input hash includes, since
their results repeat exactly only at the same count.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, four-state simulations, the bench with coverage and mutants, the lane through placement with its equivalence check, early sign-off of both levels, and the floorplan and scan targets of both placed levels (the top placed against the lane's floorplan abstract) |
| `make` | both levels through placement, and the lane's views |
| `make svr_lane-final svr_top-final` | both levels to GDS |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on `svr_lane` then `svr_top`, and the own checks (`make own-checks`) |
| `make handoff` | the hand-off views of both levels into `build/handoff` |

CI leaves out the routing of both levels and the whole sign-off runs, which take about an hour
together; `make signoff` runs them.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the chip team's notes in
[doc/integration.rst](doc/integration.rst), the own checks in [doc/checks.rst](doc/checks.rst), the
review table in [doc/design_review.rst](doc/design_review.rst), and the runs in [runs/](runs/).
