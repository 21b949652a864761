..
   ==========================================================================
   r24_signoff.rst : code-group cases in the sign-off, runs r24 and f12
   ==========================================================================

=====================================================
Runs r24 and f12: sign-off with the code-group cases
=====================================================

1 Cause
=======

The code-group cases (run record code_groups) became extra benches of both
grade configurations, so that coverage and mutants count them. The RTL, the
constraints and the layout scripts did not change, so the sign-off was run
again to show both revisions with the new benches and to see that a new
machine builds the same layouts.

2 Run
=====

One ``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
32b1185, with the locked files beside it, a new build folder outside the
clone and no other job on the machine. It took 104.5 minutes from
synthesis, on a machine that held no earlier build.

The layouts came out as those of runs r23 and f11: the routed pictures of
both revisions are byte for byte those of run records r23_signoff
(runs/r24_routed_small.png and runs/f12_routed_small.png equal
runs/r23_routed_small.png and runs/f11_routed_small.png), the hand-off views
committed from runs r23 and f11 equal those that the run built (rebuilt, 4 of
4 items on each revision), and the figures that --record writes into
runs/signoff.csv came out unchanged. The routed-stage repair left the base as
it was and buffered the same two SRAM outputs of the final revision::

   ELECTRICAL ECO no slew or load violation, layout left as it is
   ELECTRICAL ECO 1 drivers sized, 2 SRAM outputs buffered, no slew over 0.75 ns left

Every project check passed (scan flush of 8 chains on each revision, routed
netlists proved register by register, 5 and 7 random-cycle points proved)
except the final revision's floorplan check, whose utilization of 48.4%
misses its band of 46 to 48% (signoff/pending, utilization_final)::

   SCAN PASS 8 chains flushed over 8192 cycles
   POINTS PASS: 5 registers proved by every engine
   POINTS PASS: 7 registers proved by every engine
   checks that failed:
   check-floorplan REVISION=final LAYOUT_STAGE=route

3 Sign-off command
==================

The lines below are the sign-off command's check lines of the base.

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 163 s
   PASS  crossings    7 of 7 items passed, 253 s
   PASS  electrical   19 of 19 items passed, 258 s
   PASS  parasitics   3 of 3 items passed, 258 s
   PASS  corners      12 of 12 items passed, 260 s
   PASS  slack        48 of 48 items passed, 262 s
   PASS  coverage     3 of 3 items passed, 267 s
   PASS  placement    4 of 4 items passed, 468 s
   PASS  antenna      1 of 1 items passed, 469 s
   PASS  exceptions   3 of 3 items passed, 607 s
   PASS  clocks       16 of 16 items passed, 607 s
   PASS  sdc          23 of 23 items passed, 607 s
   PASS  constrained  19 of 19 items passed, 607 s
   PASS  bench        16 of 16 items passed, 722 s
   PASS  power        4 of 4 items passed, 798 s
   PASS  grid         7 of 7 items passed, 854 s
   PASS  routing      6 of 6 items passed, 981 s
   PASS  lvs          10 of 10 items passed, 1028 s
   PASS  macros       7 of 7 items passed, 1065 s
   PASS  gatesim      24 of 24 items passed, 1177 s
   PASS  ir           2 of 2 items passed, 1228 s
   PASS  drc          3 of 3 items passed, 1542 s
   PASS  rtl          7 of 7 items passed, 1593 s
   PASS  mutants      2 of 2 items passed, 1802 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srch_90: 30 passed; not applicable: frozen, levels, faults, record

The lines below are some of those of the final revision.

::

   PASS  bench        16 of 16 items passed, 371 s
   PASS  coverage     3 of 3 items passed, 697 s
   PASS  electrical   19 of 19 items passed, 851 s
   PASS  slack        48 of 48 items passed, 853 s
   PASS  lvs          10 of 10 items passed, 1383 s
   PASS  rtl          7 of 7 items passed, 1602 s
   PASS  mutants      2 of 2 items passed, 1769 s
   PASS  drc          3 of 3 items passed, 1909 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srch_final_90: 30 passed; not applicable: frozen, levels, faults, record

The mutant draws and their survivors are those of run r23: 28 of 30 in each
draw, control 16 of 20 (base survivors 1, 6, 90, 92, 99 and 106, final 2, 7,
90, 92, 100 and 108).

4 Figures
=========

============================ ============= ============= ============= =============
Figure                       r23           r24           f11           f12
============================ ============= ============= ============= =============
Verdict                      PASS          PASS          PASS          PASS
Cells at synthesis           49,922        49,922        54,485        54,485
Power, workload_90 (mW)      78.6          78.6          85.0          85.0
Setup slack (ns)             +0.577        +0.577        +0.952        +0.952
Hold slack (ns)              +0.121        +0.121        +0.098        +0.098
Clock-pin slew, typical (ps) 130.2         130.2         139.4         139.4
Static IR drop               0.22%         0.22%         0.25%         0.25%
Coverage, lines              98.3%         98.3%         98.5%         98.5%
Coverage, branches           97.3%         97.4%         97.6%         97.6%
Benches, runs' own time (s)  43            37.6          48            54.1
============================ ============= ============= ============= =============

Coverage counts every bench, the extra benches included. The benches' time
is the figure rtl_simulation_s of the design's own bench (twelve runs on
each revision), within the sign-off run that shares the machine with its
other checks; together 91.6 s against 40 s (bench_seconds stays pending).

5 Not checked
=============

* The final revision's power rise of 2.6 mW and its 619 fewer cells at
  synthesis against run f10 are still not analysed.
* No release run was made.
