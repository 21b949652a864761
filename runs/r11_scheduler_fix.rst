..
   ==========================================================================
   r11_scheduler_fix.rst : SLOT latch fix after freeze, base relayout
   ==========================================================================

===========================================================
Run r11: scheduler change after freeze and base sign-off
===========================================================

1 Cause
=======

The search case now writes SLOT while host VERIFY packets hold the job queue
full between the round's verification results and the entry of their path
searches (run record mutants_third, section 1). On the frozen RTL it failed:

::

   ERROR at 23438767.348 ns: report 25 header a1070006 (expected packet 18, line 151) word 1: got c900f1de, expected 9100f1de
   BENCH FAIL 4 errors, first: report 25 header a1070006 (expected packet 18, line 151) word 1: got c900f1de, expected 9100f1de

The scheduler took SLOT when the automatic path search entered the queue,
not at the verification result as the interface specification, section 4.1,
states, and a buffer of two entries held the waiting requests, which a third
verified result overflowed (assertion auto_no_overflow).

2 Fix
=====

The requests now wait in eight entries, one for each hypothesis of a round,
and each entry takes W, SLOT and the hypothesis with the verification result,
which also increments SLOT (commit 502b9aa, plan section 2.9). The search case
passed on the changed RTL (bench 14 of 14 items, 45 s).

A first whole sign-off of that layout was stopped by the machine's memory
limit, because the final revision's sign-off ran beside it (47 GB in all; the
sign-off process alone held 26 GB). Every check that had finished passed,
including bench, equiv, coverage, gatesim, routing, ir and lvs. The final
revision's sign-off then showed that the sign-off's mutant check, which reads
the RTL through another front end, took the entries' variable-offset write
wrongly. With no mutant on, its search run failed:

::

   ERROR mutants      0 of 1 items passed, 2190 s
           error run: with no mutant on, run test=search,cases= of srch_tb does not pass on the RTL as Yosys reads it: BENCH FAIL 4 errors, first: report 18 header a1080006 (expected packet 17, line 144) word 1: got 80000000, expected 8900f1de

The same reading of the RTL, built and run by hand in a scratch folder, gave
the same failure, and passed once the eight entries were written each by its
own enable (commit 9f01636, not a change of function). Sign-offs now run one at a
time.

3 Layout
========

The base was rebuilt from synthesis to the GDS in the frozen outline with the
frozen scripts. The table below compares the project's checks on the routed
layout with run r09.

================================== ============ ============ ============
Figure                             r09          r11, first   r11
================================== ============ ============ ============
Cells at synthesis                 46,664       47,569       47,553
Utilization                        43.3%        43.8%        43.9%
Channel B density                  54.9%        55.3%        55.0%
Lower east column density          45.6%        47.2%        45.9%
Clock sinks (clk)                  17,908       18,146       18,146
Insertion delay, ss, latest        2.810 ns     3.171 ns     2.962 ns
Scan flush                         pass         pass         pass
================================== ============ ============ ============

The cell counts are those that synthesis prints. The sign-off's size check
counts 47,544 for run r11.

4 Sign-off
==========

make signoff ran as one command in a clean clone of commit 2dddc05 with the
locked limits beside it and ``SIGNOFF_FLAGS=--record``, since the changed
RTL moved the recorded figures (setup slack 0.80 to 0.22 ns). It rebuilt the
base to the GDS, byte for byte the layout above, passed the project's own
checks and gave SIGNOFF PASS in both modes at every corner:

::

   PASS  bench        14 of 14 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 540 s
   PASS  coverage     3 of 3 items passed, 1046 s
   PASS  slack        48 of 48 items passed, 1203 s
   PASS  electrical   19 of 19 items passed, 1196 s
   PASS  ir           2 of 2 items passed, 2050 s
   PASS  lvs          10 of 10 items passed, 2176 s
   PASS  mutants      2 of 2 items passed, 2561 s
   PASS  rtl          7 of 7 items passed, 2764 s
   PASS  drc          3 of 3 items passed, 3422 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table below compares the main figures with run r10.

================================== ============= =============
Figure                             r10           r11
================================== ============= =============
Cells at synthesis                 46,664        47,544
Registers                          17,999        18,237
Setup slack, func, ss_100C_1v60    +0.801 ns     +0.215 ns
Hold slack, ff_n40C_1v95           +0.121 ns     +0.115 ns
Clock latency (registers), ss      2.752 ns      2.920 ns
Clock slew, tt_025C_1v80           119.6 ps      123.8 ps
Power, workload, tt_025C_1v80      94.5 mW       96.0 mW
Static IR drop                     0.28%         0.29%
Line and branch coverage           97.7%, 96.7%  98.1%, 97.1%
Mutants caught, all and control    90%, 75%      90%, 75%
Bench runs' time                   60 s          64 s
================================== ============= =============

The setup slack is now set by a despreader's accumulator to hold register
(g_gen[1].g_desp[2]), which the new placement put 0.59 ns worse than in run
r10. The five worst setup and hold paths of each mode at each corner are in
r11_worst_paths.rst, generated from the run's timing reports. The same eight
mutants survive as in run r10 (run record mutants_third, section 3). Mutant
93 still changes no report now that SLOT is taken at the result.

5 Not covered
=============

The bench still takes over 40 s. The nine compare points of the rtl check
rest on random simulation as before, and the SRAM timing views are typical
only. The hand-off views were not part of this run's configuration. They
were built afterwards from the same layout (make handoff) and are compared by
the rebuilt check from the next whole run on.
