..
   ==========================================================================
   release_1_2.rst : release 1.2 run of both revisions
   ==========================================================================

============================================
Runs r17 and f07: release 1.2 of srch
============================================

1 Run
=====

Release 1.2 is commit b43df03. make signoff ran as one command in a clean
clone of that commit, with build/ linked to an empty folder and the locked
limits beside the clone, as CI has them:

::

   make signoff SIGNOFF_FLAGS=--release JOBS=8

It started at 17:37:05 UTC on 25 December 2026 and ended at 20:13:04 UTC,
156 minutes in all on eight cores (beside a local run of .ci/run in
another clone for its first 21 minutes, and ``make equivalence-points``
in the working build for 8 minutes). For the base it built release 1.1's
layouts of both revisions from commit 2424e66 (make start) and checked their
final DEFs and netlists against flow/release_1_1.sha256:

::

   build/flow/final/srch.def: OK
   build/flow/final/srch.v: OK
   build/final/flow/final/srch.def: OK
   build/final/flow/final/srch.v: OK

It then synthesized main's RTL, made the metal change, fill and GDS, ran the
floorplan check, the insertion check, the scan flush, the four-state run,
the supply feed points, the routed picture and the hand-off views, and then
the sign-off command with ``--release``; then the same for the final
revision. A release run compares the main figures with runs/signoff.csv and
cannot write them. signoff/pending held only the project's own bench-time
row, which no check of the sign-off command reads.

The metal change printed the same nine moves in each revision as in runs r16
and f06, and both released layouts came out byte for byte as those of runs
r16 and f06 (DEF and netlist compared; the GDS differs only in its time
stamp), so the figures and pictures of run record r16 hold for the release.

2 Project's scripts
===================

Each script passed on both revisions, with the lines below, as in runs r16
and f06.

================================== ====================================== ======================================
Script                             Base (r17)                             Final (f07)
================================== ====================================== ======================================
Start against release 1.1's sums   4 of 4 OK (both revisions)             (built with the base)
Metal change                       9 pins moved, 10 nets routed           9 pins moved, 9 nets routed
Floorplan check                    utilization 44.4%, pass                utilization 47.5%, pass
Insertion check, latest at ss      2.906 ns (limit 3.5 ns)                3.137 ns (limit 3.5 ns)
Scan flush                         8 chains flushed over 8,192 cycles     8 chains flushed over 8,192 cycles
Four-state run                     BENCH PASS                             BENCH PASS
Hand-off port slacks               within 5 ps of the project's SDC       within 5 ps of the project's SDC
================================== ====================================== ======================================

3 Sign-off
==========

The base's sign-off printed the lines below.

::

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  lock         3 of 3 items passed, 3 s
   PASS  bench        15 of 15 items passed, 61 s
   PASS  coverage     3 of 3 items passed, 279 s
   PASS  equiv        6 of 6 items passed, 502 s
   PASS  frozen       9 of 9 items passed, 543 s
   PASS  power        4 of 4 items passed, 1237 s
   PASS  routing      6 of 6 items passed, 1328 s
   PASS  gatesim      22 of 22 items passed, 1352 s
   PASS  ir           2 of 2 items passed, 1594 s
   PASS  lvs          10 of 10 items passed, 2060 s
   PASS  mutants      2 of 2 items passed, 2127 s
   PASS  rtl          7 of 7 items passed, 2427 s
   PASS  drc          3 of 3 items passed, 2856 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_group_cycles=1615 bench_path_cycles=6565 bench_desp_per_gen=4 synth_cells=47893 die_area_um2=4.5587e+06 core_area_um2=4.5316e+06 cell_area_um2=8.4396e+05 wire_length_um=3.0252e+06 power_mw=70.933 period_ns=13.333 setup_slack_ns=0.62107 hold_slack_ns=0.10775 timed_endpoints=86138 exceptions=12 excepted_endpoints=176 max_delays_ns=13.333 path_cycles_at_8=3282.5
   SIGNOFF PASS srch: 32 passed; not applicable: levels, faults

The final revision's sign-off printed the lines below.

::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 3 s
   PASS  bench        16 of 16 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 452 s
   PASS  frozen       9 of 9 items passed, 550 s
   PASS  equiv        6 of 6 items passed, 831 s
   PASS  routing      6 of 6 items passed, 1239 s
   PASS  power        4 of 4 items passed, 1346 s
   PASS  gatesim      24 of 24 items passed, 1551 s
   PASS  ir           2 of 2 items passed, 1643 s
   PASS  lvs          10 of 10 items passed, 2133 s
   PASS  mutants      2 of 2 items passed, 2192 s
   PASS  rtl          7 of 7 items passed, 2318 s
   PASS  drc          3 of 3 items passed, 2710 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   figures: bench_group_cycles=1615 bench_path_cycles=6566 bench_desp_per_gen=4 bench_antenna2_false_flags=0 bench_antenna2_missed_flags=0 bench_antenna2_offset_min_db=9.19 bench_antenna2_offset_max_db=10.26 synth_cells=51735 die_area_um2=4.5587e+06 core_area_um2=4.5316e+06 cell_area_um2=9.0632e+05 wire_length_um=2.9141e+06 power_mw=73.926 period_ns=13.333 setup_slack_ns=0.54513 hold_slack_ns=0.07227 timed_endpoints=93242 exceptions=12 excepted_endpoints=176 max_delays_ns=13.333 path_cycles_at_8=3283
   SIGNOFF PASS srch_final: 32 passed; not applicable: levels, faults

The record check compared 19 figures of the base and 23 of the final
revision with runs/signoff.csv, as runs r16 and f06 had recorded them, all
within 2%. The rebuilt check found the committed LEF and Liberty views of
views/ equal to the ones that the run had just built. The frozen check held
each revision's base layers, clock tree, ports, pins, pin order and outline,
and via4 and met5, to release 1.1's layout of that revision, with the nine
SRAMs' clk1 moves allowed under except, and counted no cell added, removed,
moved or resized.

The sign-off's notes that bear on the release are listed below.

* The RTL comparison left 8 of 55,697 compare points of the base and
  26 of 60,848 of the final revision to 20,000 random cycles (the energy
  unit's and SSC correlator's high_low registers, ver_verified, and the final
  revision's weighted products), as in runs r15 and f05. ``make
  equivalence-points`` proved the next state of each of those registers in
  the release layouts (built from the same commit in the working build, byte
  for byte the same) on both of its engines, 5 registers of the base in 34 s
  and 7 of the final revision in 398 s (run record equivalence_points,
  section 9).
* The DRC check did not check density, and took the SRAM as a black box.
* Mutant survivors of the base: 5, 16, 90, 93, 94, 100, 106 and 109, the
  control mutants caught at 70%, the limit, as in run r15. Those of the final revision: 6, 16, 90, 93, 94, 101 and 108, its control mutants caught at 75%.
* The bench runs took 52 s (base) and 68 s (final revision),
  against the 40 s that the pending row bench_seconds holds open.

4 Against release 1.1
=====================

The table below gives the main figures of the release beside release 1.1.
The layouts are release 1.1's with the metal change, so every figure that
the layout sets is release 1.1's; the runs that read the RTL (bench,
coverage, mutants) took main's RTL, with the case reset_pick.

================================== ============= ============= ============= =============
Figure                             r14           r17           f04           f07
================================== ============= ============= ============= =============
Cells at synthesis (sign-off)      47,893        47,893        51,735        51,735
Setup slack, worst                 +0.621 ns     +0.621 ns     +0.545 ns     +0.545 ns
Hold slack, worst                  +0.108 ns     +0.108 ns     +0.072 ns     +0.072 ns
Clock insertion, latest at ss      2.906 ns      2.906 ns      3.137 ns      3.137 ns
Clock slew, tt_025C_1v80           131.4 ps      131.4 ps      129.0 ps      129.0 ps
Power, workload, tt_025C_1v80      70.9 mW       70.9 mW       73.9 mW       73.9 mW
Static IR drop                     0.20%         0.20%         0.20%         0.20%
Wire length                        3.025 m       3.025 m       2.914 m       2.914 m
Line and branch coverage           98.1%, 96.9%  98.1%, 96.9%  98.2%, 97.2%  98.2%, 97.2%
Mutants caught, all and control    90%, 70%      93%, 70%      90%, 75%      93%, 75%
Bench runs' time                   45 s          52 s          54 s          68 s
Port 1's clock (clk1)              tied low      tied high     tied low      tied high
================================== ============= ============= ============= =============

The benches of release 1.2 hold one case more than release 1.1's
(reset_pick), and the final revision's bench ran beside ``make
equivalence-points`` in the working build.
