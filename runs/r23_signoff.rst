..
   ==========================================================================
   r23_signoff.rst : job end behind a SEARCH, runs r23 and f11
   ==========================================================================

========================================================
Runs r23 and f11: job end behind a SEARCH, new sign-off
========================================================

1 Cause and fix
===============

A VERIFY or PATH sent right behind a SEARCH, with eight jobs in the queue
and no capture, was taken through its last word and then waited at the
parser, so the packet behind it stopped in its middle. The link decides
whether to take a job's last word before the word is decoded. It took the
word as an ERROR with code 7 because the queue was full and nothing could
give a capture, reading the scheduler's state as it stood. That state did
not yet hold the SEARCH, whose tlast word was still in the pin registers.
Once the SEARCH had started its round, code 7 no longer applied, and the
parser waited for a queue entry. A CAPTURE ahead of the job did not show
the fault, because a pending CAPTURE end already blocks every end class in
that decision.

The link now decodes a job's last word as code 7 only while no SEARCH or
CAPTURE end lies ahead of it: in the input buffer for the word in the pin
registers, and also in flight for the words that the link has not yet
seen. Otherwise the word is a job end that the link holds on its tlast
word while the queue is full (rtl/srch_cfg_rx.sv, both revisions, since the
final revision's patch does not touch these lines). Plan section 14 states
the rule.

2 Test
======

The link testbench's queue run (``+part=queue``, make link-bench) sends
eight VERIFYs, a SEARCH, a ninth VERIFY right behind it and a WRITE of six
registers, with samples running until the round's capture has ended. On the
RTL before the mend both revisions failed::

   ERROR at 1722.205 ns, queue SEARCH: VERIFY 0x0109 last word taken in cycle 154, 2 after the SEARCH, while the job queue was full (sample 14335, the last of the round's capture, not yet sent)
   BENCH FAIL 1 errors, first: queue SEARCH: VERIFY 0x0109 last word taken in cycle 154, 2 after the SEARCH, while the job queue was full (sample 14335, the last of the round's capture, not yet sent)

With the mend both revisions pass it (2.6 s and 3.1 s in the simulator),
as they pass the link's other run, the five fault cases, the capture
testbench and the 25 assertion edits of make assertion-fails. Both link
runs are now extra benches of both grade configurations.

3 Layout and run
================

Both revisions were laid out again from synthesis (3.6 minutes for both).
The repair stage after detailed routing left the base as it was and, in the
final revision, sized one driver and buffered two SRAM outputs::

   ELECTRICAL ECO u_ram_ssc0.u_macro/dout0[24] load 23.29 fF, limit 27.56 fF
   ELECTRICAL ECO u_ram_ssc0.u_macro/dout0[25] load 25.11 fF, limit 27.56 fF
   ELECTRICAL ECO 1 drivers sized, 2 SRAM outputs buffered, no slew over 0.75 ns left

The hand-off views were written again (make handoff-commit) and committed.
One ``make signoff SIGNOFF_FLAGS=--record`` then ran in a clean clone of
commit 9b317df, with the locked files beside it, a new build folder outside
the clone and no other job on the machine. It took 87 minutes. Every
project check passed (insertion, scan flush of 8 chains, four-state run,
routed netlist proved register by register, every random-cycle point
proved, hand-off views with 0.00 ps of port-slack difference, pin check)
except the final revision's floorplan check, whose utilization of 48.4%
misses its band of 46 to 48% (signoff/pending, utilization_final).

4 Sign-off command
==================

The lines below are the sign-off command's check lines of the base.

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 3 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  crossings    7 of 7 items passed, 122 s
   PASS  grid         7 of 7 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 242 s
   PASS  placement    4 of 4 items passed, 247 s
   PASS  antenna      1 of 1 items passed, 349 s
   PASS  parasitics   3 of 3 items passed, 349 s
   PASS  electrical   19 of 19 items passed, 353 s
   PASS  macros       7 of 7 items passed, 353 s
   PASS  corners      12 of 12 items passed, 357 s
   PASS  slack        48 of 48 items passed, 369 s
   PASS  coverage     3 of 3 items passed, 406 s
   PASS  exceptions   3 of 3 items passed, 523 s
   PASS  constrained  19 of 19 items passed, 524 s
   PASS  clocks       16 of 16 items passed, 524 s
   PASS  sdc          23 of 23 items passed, 524 s
   PASS  bench        16 of 16 items passed, 659 s
   PASS  lvs          10 of 10 items passed, 823 s
   PASS  routing      6 of 6 items passed, 846 s
   PASS  power        4 of 4 items passed, 933 s
   PASS  gatesim      24 of 24 items passed, 1049 s
   PASS  ir           2 of 2 items passed, 1086 s
   PASS  rtl          7 of 7 items passed, 1280 s
   PASS  drc          3 of 3 items passed, 1376 s
   PASS  mutants      2 of 2 items passed, 1533 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srch_90: 30 passed; not applicable: frozen, levels, faults, record

The lines below are those of the final revision.

::

   PASS  electrical   19 of 19 items passed, 254 s
   PASS  slack        48 of 48 items passed, 257 s
   PASS  coverage     3 of 3 items passed, 632 s
   PASS  bench        16 of 16 items passed, 906 s
   PASS  lvs          10 of 10 items passed, 991 s
   PASS  rtl          7 of 7 items passed, 1383 s
   PASS  drc          3 of 3 items passed, 1578 s
   PASS  mutants      2 of 2 items passed, 1728 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srch_final_90: 30 passed; not applicable: frozen, levels, faults, record

make signoff then ended with::

   checks that failed:
   check-floorplan REVISION=final LAYOUT_STAGE=route

The mutant draws and their survivors are those of the fifth mutant run
record: 28 of 30 in each draw, control 16 of 20 (base survivors 1, 6, 90,
92, 99 and 106, final 2, 7, 90, 92, 100 and 108). The routed pictures are
runs/r23_routed_small.png and runs/f11_routed_small.png.

5 Figures
=========

The table below gives the main figures of both revisions against runs r22
and f10.

============================ ============= ============= ============= =============
Figure                       r22           r23           f10           f11
============================ ============= ============= ============= =============
Verdict                      PASS          PASS          PASS          PASS
Cells at synthesis           49,925        49,922        55,104        54,485
Utilization                  44.4%         44.6%         48.3%         48.4%
Power, workload_90 (mW)      78.7          78.6          82.4          85.0
Setup slack (ns)             +0.301        +0.577        +1.018        +0.952
Hold slack (ns)              +0.113        +0.121        +0.103        +0.098
Clock-pin slew, typical (ps) 141.9         130.2         130.7         139.4
Insertion, ss max RC (ns)    3.051         3.151         2.993         3.084
Worst SRAM output, ss (fF)   19.78         20.34         20.79         21.71
Static IR drop               0.23%         0.22%         0.23%         0.25%
Benches, runs' own time (s)  33            43            40            48
============================ ============= ============= ============= =============

6 Not checked
=============

* The final revision's power rose by 2.6 mW and its cell count at synthesis
  fell by 619 against run f10. Neither was analysed; clock power is 21.3 of
  its 85.0 mW in this run.
* The benches' times are the sum of each run's own time within the
  sign-off run, which shares the machine with its other checks, so they
  vary between runs (bench_seconds stays pending).
* The queue run was not run at DESP_PER_GEN 9.
* No release run was made.
