..
   ==========================================================================
   r09_frozen_outline.rst : frozen outline and the second whole sign-off
   ==========================================================================

=============================================
Run r09: frozen outline and whole sign-off
=============================================

1 Layout
========

The frozen RTL (commit 5f013b4) was taken from synthesis to the GDS in the
outline derived from run r08 (5,870 sites by 617 rows, 2,700.2 x 1,678.24 um)
with the clock tree's leaves aimed at 180 ps (commit dc36dbf). The flow took
3 minutes and 9 seconds on eight threads. The project's own checks on the
routed layout gave the figures below.

::

   PASS  utilization 43.3% of the core less the macros (near 43%, at most 47%), 854231 um2 in 81300 cells
   PASS  channel B density 54.9% (at most 65%)
   PASS  east column, lower density 45.6% (at most 65%)
   PASS  ss_100C_1v60  srch_func clk  17908 sinks  earliest  2.518  latest  2.810  spread  0.293  sram 2.518-2.741

The tree builder estimated 2.65 to 2.73 ns of latency with placement wires and
180 ps of slew at the registers. Global routing ended with 36 tracks over the router's adjusted capacity on 35
gcell edges, all of which still had free tracks, and detailed routing ended
with no violation and no antenna fault.

2 Sign-off
==========

The whole sign-off ran on commit c4c50aa with --record
(``signoff run signoff/srch.toml -j 8 --record``, 56 minutes). Every check
passed except rtl and record, and each of those failed only because its
pending row had nothing left to hold:

::

   FAIL  rtl          7 of 8 items passed, 2671 s
           fail pending/*: nothing fails under the pending row srch:rtl: remove the row
           note: not a full proof: 9 of 54947 compare points rest on 20000 random cycles
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row srch:record: remove the row
           note: 17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL srch (not signed off): 28 passed; failed: rtl, record; not applicable: frozen, rebuilt, levels, faults

Packing the candidate list paired the peak picker's registers with the RTL,
and the rtl check took 45 minutes against 82 in run r07. Both rows were taken
out of signoff/pending. The table below compares the main figures with run
r07.

================================== ================= =================
Figure                             r07               r09
================================== ================= =================
Setup slack, every mode (ns)       +0.86             +0.80
Hold slack, every mode (ns)        +0.11             +0.12
Clock latency, ss (ns)             2.88              2.75
Clock-pin slew, tt (ps)            102.5             119.6
Clock skew (ns)                    n/a               0.34
Power, workload at tt (mW)         95.2              94.5
IR drop, worst rail                0.03%, every pin  0.28%, strap ends
RTL registers matched              17,671 of 17,896  every one
Routing, DRC, LVS, antenna         clean             clean
================================== ================= =================

The IR drop now comes from 122 feed points on VDD and 124 on VSS at the two
ends of each met5 strap, where the chip grid enters the block. The worst drop
is 5.01 mV on VSS near the clock buffers in the middle of the block.

3 Not covered
=============

The search case was extended after this run (commit 8b8b43f), so the bench,
coverage, gate-level and mutant checks of this run used the former cases.
Nine compare points of the rtl check rest on random simulation and are not
proved. The SRAM has only a typical timing view and no power view beyond the
3 mW taken for it.
