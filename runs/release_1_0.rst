..
   ==========================================================================
   release_1_0.rst : release 1.0 run of both revisions
   ==========================================================================

============================================
Runs r12 and f02: release 1.0 of srch
============================================

1 Run
=====

Release 1.0 is commit 2145ab3. make signoff ran as one command in a clean
clone of that commit, with build/ linked to an empty folder and the locked
limits beside the clone, as CI has them:

::

   make signoff SIGNOFF_FLAGS=--release JOBS=8

It started at 22:39 UTC on 24 December 2026 and ended at 01:35 on 25 December UTC, 175
minutes in all on eight cores. For each revision in turn it built the layout
to the GDS, ran the floorplan check, the insertion check, the scan flush, the
four-state run, the supply feed points, the routed picture and the hand-off
views, and then the sign-off command with ``--release``. A release run
compares the main figures with runs/signoff.csv and cannot write them, and
every pending item must be absent. signoff/pending was empty.

Both layouts came out byte for byte as those of runs r11 and f01 (DEF and
netlist compared), so the layout figures and pictures of those run records
hold for the release.

2 Project's scripts
===================

Each script passed on both revisions. The table below gives their lines.

================================== ====================================== ======================================
Script                             Base (r12)                             Final (f02)
================================== ====================================== ======================================
Floorplan check                    utilization 43.9%, pass                utilization 47.8%, pass
Insertion check, latest at ss      2.962 ns (limit 3.5 ns)                3.186 ns (limit 3.5 ns)
Scan flush                         8 chains flushed over 8,192 cycles     8 chains flushed over 8,192 cycles
Four-state run                     BENCH PASS                             BENCH PASS
Hand-off port slacks               within 5 ps of the project's SDC       within 5 ps of the project's SDC
================================== ====================================== ======================================

3 Sign-off
==========

The base's sign-off printed the lines below.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  bench        14 of 14 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 365 s
   PASS  electrical   19 of 19 items passed, 418 s
   PASS  slack        48 of 48 items passed, 426 s
   PASS  ir           2 of 2 items passed, 1780 s
   PASS  lvs          10 of 10 items passed, 1957 s
   PASS  mutants      2 of 2 items passed, 2265 s
   PASS  rtl          7 of 7 items passed, 2540 s
   PASS  drc          3 of 3 items passed, 3231 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS srch: 31 passed; not applicable: frozen, levels, faults

The final revision's sign-off printed the lines below.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        15 of 15 items passed, 104 s
   PASS  frozen       4 of 4 items passed, 562 s
   PASS  equiv        6 of 6 items passed, 924 s
   PASS  electrical   19 of 19 items passed, 1019 s
   PASS  slack        48 of 48 items passed, 1038 s
   PASS  ir           2 of 2 items passed, 1988 s
   PASS  lvs          10 of 10 items passed, 2420 s
   PASS  mutants      2 of 2 items passed, 2671 s
   PASS  rtl          7 of 7 items passed, 2894 s
   PASS  drc          3 of 3 items passed, 3280 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS srch_final: 32 passed; not applicable: levels, faults

Each run printed its figures before the verdict:

::

   figures: bench_group_cycles=1615 bench_path_cycles=6565 bench_desp_per_gen=4 synth_cells=47544 die_area_um2=4.5587e+06 core_area_um2=4.5316e+06 cell_area_um2=8.3483e+05 wire_length_um=2.7702e+06 power_mw=95.999 period_ns=13.333 setup_slack_ns=0.21549 hold_slack_ns=0.11533 timed_endpoints=85874 exceptions=12 excepted_endpoints=176 max_delays_ns=13.333 path_cycles_at_8=3282.5

   figures: bench_group_cycles=1615 bench_path_cycles=6566 bench_desp_per_gen=4 bench_antenna2_false_flags=0 bench_antenna2_missed_flags=0 bench_antenna2_offset_min_db=9.19 bench_antenna2_offset_max_db=10.26 synth_cells=52050 die_area_um2=4.5587e+06 core_area_um2=4.5316e+06 cell_area_um2=9.1061e+05 wire_length_um=2.9117e+06 power_mw=98.365 period_ns=13.333 setup_slack_ns=1.2421 hold_slack_ns=0.1273 timed_endpoints=92978 exceptions=12 excepted_endpoints=176 max_delays_ns=13.333 path_cycles_at_8=3283

The record check compared 19 figures of the base and 23 of the final
revision with runs/signoff.csv, all within 2%. The rebuilt check
found the committed LEF and Liberty views of views/ equal to the ones that
the run had just built (4 of 4 on each). The frozen check held the final
revision's ports, pins, pin order and outline to the base's final layout.

The table below gives the main figures of the release beside runs r11 and
f01.

================================== ============= ============= ============= =============
Figure                             r11           r12           f01           f02
================================== ============= ============= ============= =============
Cells at synthesis (sign-off)      47,544        47,544        52,050        52,050
Setup slack, ss_100C_1v60          +0.215 ns     +0.215 ns     +1.242 ns     +1.242 ns
Hold slack, ff_n40C_1v95           +0.115 ns     +0.115 ns     +0.127 ns     +0.127 ns
Clock slew, tt_025C_1v80           123.8 ps      123.8 ps      120.6 ps      120.6 ps
Power, workload, tt_025C_1v80      96.0 mW       96.0 mW       98.4 mW       98.4 mW
Static IR drop                     0.29%         0.29%         0.29%         0.29%
Line and branch coverage           98.1%, 97.1%  98.1%, 97.1%  98.2%, 97.4%  98.2%, 97.4%
Mutants caught, all and control    90%, 75%      90%, 75%      90%, 75%      90%, 75%
Bench runs' time                   64 s          41 s          58 s          66 s
================================== ============= ============= ============= =============

The five worst setup and hold paths of each mode at each corner are in
r12_worst_paths.rst and f02_worst_paths.rst, written by
scripts/worst_paths.py from the run's timing reports. They equal those of
runs r11 and f01, as the layouts do.

4 Make targets
==============

After the release run, every make target that the README names was run once
more in the same clone, on the release's build, with the results below. Each
exited with 0. make cases wrote the committed cases again with no difference,
and make handoff-commit left views/ unchanged. make picture and make
picture-cts gave pictures that differed from the committed ones, which had
been drawn from an earlier layout, so they were committed from this clone.

=========================== =====================================================
Targets                     Result
=========================== =====================================================
cases, eco-tree             exit 0, no file changed
picture, picture-cts        exit 0, doc/srch_placed.png and
                            doc/srch_clock_tree.png drawn again
picture-route               exit 0, no file changed
scan-shift, four-state      exit 0, SCAN PASS and BENCH PASS
cts, grt, route             exit 0, nothing to redo
timing-cts, timing-grt,     exit 0
timing-route
check-insertion             exit 0
check-insertion-fails       exit 0 (the check fails against 0.5 ns, as it must)
check-ties, power-sources   exit 0
handoff-commit              exit 0, no file changed
=========================== =====================================================

make ci and make signoff-final were not run separately, since CI and the
release run cover them.

5 Not covered
=============

The bench-time target of 40 s for both benches is not a check of the sign-off
command and was open at the release (signoff/pending, run record
bench_time). The mutant survivors of run record mutants_third survive in
this run too (base 1, 6, 16, 90, 93, 94, 100 and 106; final 2, 7, 16, 90, 93,
94, 101 and 108) and are argued, not proved. The SRAM's paths and power rest
on its typical view. The equivalence check rests 8 of 55,661 compare points
of the base and 25 of 60,812 of the final revision on 20,000 random cycles
(high_low registers of the energy unit and the SSC correlator), and the DRC
check notes that it did not check density and left the SRAM macros as black
boxes.
