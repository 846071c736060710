Closure of the derivative RF128
===============================

The derivative's top was signed off on the working build after each change below, the full runs with
``-j 4`` to ``-j 8`` and the others with ``--only`` on the checks that the change could move. Each run
took the routed top from the closing stage of the commit named, with four of the 1.0 GHz lanes of
release 1.4 and their sign-off report. The floorplan itself is recorded in *Floorplan of the derivative
RF128*.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Run
     - Layout
     - Result and cause
   * - rf128-signoff-1
     - aee556c
     - every check passed but ``mutants`` and ``gatesim``. Sign-off's mutant step could not read the
       macro model's declaration ``0.218ns`` (a time literal), and the model now states the delay as
       a number in its time unit. The locked testbench's test-mode run failed from random starts on
       both netlists: in test mode the half-rate clock is the sample clock, the reads through the copy
       lag the beats, and the first beats after a reset carried the staging register and read data of
       no read. The framer now reads the reader's row at every edge in test mode (commit e8137e6,
       *Opaleye-SVR specification*, Reads of a beat), and ``make rf128-testmode`` runs the same test
       on the RTL from three random starts, which fails at edge 580 without the change.
   * - rf128-record-1
     - e8137e6
     - all passed but ``ir``: VSS dropped 2.0056% at SRAM 7, the last M9 VSS strap ending 15.4 um
       inside the core's east edge. The M9 straps start 10.1 um into the core (1.62% VSS, 1.52% VDD
       in ``--only ir``). Own checks on this layout failed the placed utilization (49.2%) and flat
       hold in shift at FF (-7.4 ps, lane sums into ``u_tracker.input_s0``); the placement growth
       became 5% and the closing stage keeps 28 ps of hold uncertainty at those registers in shift.
   * - rf128-record-3
     - 36f9863
     - ``ir`` failed on VDD, 2.11% at SRAM 7: on the smaller die the last M7 pair fell 2.4 um west of
       the macro, and no M7 strap crossed it. The M7 straps moved 12 reserved pitches west.
   * - rf128-record-4
     - c32ea32
     - ``ir`` passed; ``routing`` failed with three violations of sign-off's M4 rules at one pin of
       SRAM 7, where the router had dropped a via on the M5 track 0.012 um east of the pin, inside the
       macro. M5 is now obstructed over each macro's 0.06 um pin edge (commit 01dfc88), and the routed
       top has no V4 via within 0.06 um of any SRAM pin edge.
   * - rf128-record-5
     - 01dfc88
     - SIGNOFF PASS, 29 checks passed and five not applicable (frozen, antenna, rebuilt, faults and
       record, whose 15 figures this run wrote to ``runs/signoff.csv``). Power 71.40 mW at the workload
       (goal 75.0), setup +76.2 ps at SS, hold +7.2 ps at FF, static drop 1.90%, die 24,175.4 um2
       (goal 24,175.4), coverage 98.8% of lines and 97.7% of branches, mutants 96.7% and 95.0% in
       control logic. 30 minutes at ``-j 8``, beside CI. Check lines in
       ``runs/excerpts/rf128-record-5.txt``. Flat timing failed on this layout (below): its finishing
       stage had read the routed database and not the closing stage's, so the closing stage's 115 hold
       buffers were not in it.
   * - rf128-record-6
     - 665e5c2
     - SIGNOFF PASS, 29 checks passed and five not applicable, as rf128-record-5; its 15 figures
       renewed in ``runs/signoff.csv`` (bf1ff33). Power 71.40 mW, setup +76.2 ps at SS, hold +7.2 ps
       at FF, static drop 1.65% (VDD) and 1.90% (VSS), cell area 3,676.3 um2 (3,669.0 before the
       closing stage's buffers), coverage and mutants as before. 24 minutes, alone. Check lines in
       ``runs/excerpts/rf128-record-6.txt``.

The closing stage's log of the final layout reads ``setup 63.0 ps and hold -8.1 ps on the routed
wires`` with the extra shift uncertainty and ``setup 62.9 ps and hold 7.9 ps after the repair``.

Own checks on rf128-record-6 (``make rf128-handoff-views rf128-own-checks``): flat timing, clock
targets, targets (52.89% of the free area routed, SLVT 10.9% routed), the floorplan check, scan shift
(the staging register's 512 flops on the chains), the Liberty comparison and the dividers on the RTL and
the routed netlist all pass.

.. list-table::
   :header-rows: 1

   * - Flat timing, worst setup / hold
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - rf128-record-5 (01dfc88)
     - +24 / +28 ps
     - +260 / +8 ps
     - +418 / +17 ps
     - +557 / -10 ps
   * - rf128-record-6 (665e5c2)
     - +24 / +28 ps
     - +260 / +8 ps
     - +418 / +28 ps
     - +557 / +6 ps

On rf128-record-5 the miss ran from the lanes' sums into the tracker's input registers
(``u_lane1/u_sums.sum_s1[3]`` to ``u_tracker.input_s1[15]``, -10.0 ps; -7.6 ps from ``u_lane2``), which
the top alone met by +12.9 ps. The two differences, read path by path in one timing session of each kind
on the same netlists and parasitics:

- The lane's timing view gives the sums the function's clock-to-output, 120.7 ps at FF from the lane's
  clock pin, through the lane's quarter-rate divider. In shift the lane's quarter clock bypasses the
  divider, and flat timing reads 97.7 ps from the same pin: the top alone, and sign-off's timing of the
  top, which times the lane by its views in both modes, see these paths 23 ps better than they are.
- The closing stage did keep 28 ps of hold uncertainty at the tracker's inputs in shift and repaired
  the endpoint (hold buffer ``hold30296`` after ``_45048_``), but the finishing stage of the derivative
  read the routed database, not the closing stage's, since the derivative's settings did not name the
  closing stage as the routed one, as the 1.2 GHz grade's do; the sign-off netlist of rf128-record-5
  has ``_45048_`` driving the register directly. The earlier trial with 50 ps went through the same
  finishing stage, which explains why it read the same -10.0 ps.

Commit 665e5c2 names the closing stage in the derivative's settings. The derivative's top was rebuilt
from synthesis; the closing stage's log reads the same figures as before (above), and the final layout
has its 115 hold buffers (27,668 cells against 27,553). The extra uncertainty is 20 ps over the
constraints' 8 ps, against the 23 ps by which the lane's view flatters the sums in shift, so the
margin over the repair's 8 ps target is about 5 ps: flat timing reads +6 ps at the worst of these
paths (``u_lane2`` sums; +8 ps from ``u_lane0`` and ``u_lane1``).

The released tops were rebuilt with this release's flow scripts from the same netlists: the 1.0 GHz
and 1.2 GHz base tops' DEF and GDS of every stage from floorplan to finish are byte-identical to the clean
run of release 1.4, and so are the seven synthesized netlists:

.. list-table::
   :header-rows: 1

   * - Netlist
     - sha256, release 1.4 and release 1.5's working build
   * - ``svr_lane`` (1.0 GHz)
     - 7ff7e4ee091cd013
   * - ``svr_top`` (1.0 GHz)
     - 46fe0a0a52daa7f6
   * - ``svr_top`` with eco1
     - a740ca7833bb56e0
   * - ``svr_top`` with eco2
     - 30e84c03c4d43740
   * - ``svr_lane`` (1.2 GHz)
     - 08142b78d4c34843
   * - ``svr_top`` (1.2 GHz)
     - 12ecb996080c4c02
   * - ``svr_top`` (1.2 GHz) with eco2
     - c8fe77a0a346ed84

eco1's and eco2's patches apply unchanged to the new sources, since their copies and synthesis ran from
them. The clean run of release 1.5 on commit bf1ff33 (run record *Release 1.5*) repeated all of this
from an empty build: the seven netlists, the released layouts and hand-off views byte-identical to
release 1.4's, and the derivative's final DEF the same as rf128-record-6's, with the same figures.
