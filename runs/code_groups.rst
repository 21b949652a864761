..
   ==========================================================================
   code_groups.rst : cases that decode every code group
   ==========================================================================

=====================================
Code-group cases: every SSC table row
=====================================

1 Cause and fix
===============

A one-line change of the comma-free decoder's SSC allocation table, the SSC
number of group 58 in slot 9 raised from 9 to 10 (rtl/srch_cfd.sv, line 83),
passed every test of continuous integration on both revisions. The cells of
the cases that run a search round belong to code groups 1, 7, 27 and 48, so
only those rows of the table were ever a candidate's winning hypothesis, and
a STEP2 report shows a row's entries only through the winning hypothesis's
group, shift and metric.

Two cases of the 90 MHz grade alone now decode every code group:
code_groups_low_90 (groups 0 to 31) and code_groups_high_90 (32 to 63),
written by model/make_cases.py with ``--suffix``. Each runs four search rounds
with the reset settings (one PSC slot, one SSC frame, ssc_shift 7). The eight
single-path cells of a round belong to eight code groups, lie 640 half-chips
apart in the slot and each start in a frame slot of their own draw. The
generator requires that every round decodes each of its cells at its group
and frame timing, so that each of the 64 table rows is the winning
hypothesis of one candidate, and the STEP2 words (group, shift, timing and
metric) are compared by the testbench. A host CAPTURE runs across each
round's decode and an ABORT meets the round's first dwell, which sends its
VERIFY report, as in the case search. Both cases are extra benches of both
grade configurations and run in make bench-faults. The RTL was not changed.

2 Runs
======

``make bench-faults FAULT_CASES="code_groups_low code_groups_high"``
(JOBS=4) on both revisions, with nothing else running, passed both runs:

==================== ==================== =================== ===========
Revision             code_groups_low_90   code_groups_high_90 Bench check
==================== ==================== =================== ===========
Base                 29.3 s               30.1 s              41 s
Final revision       31.5 s               30.5 s              42 s
==================== ==================== =================== ===========

The bench check of these runs alone fails on its clock item only (smp_clk
applied at 112 ns, since no case of the two drives 130.208 ns), which the
other cases of the same bench meet. The final revision's copy writes the
two cases again from its own model, and they came out equal to the base's
in every file that both sets have (the final revision adds classes.hex).

3 Failing on bad input
======================

``make code-groups-fails`` runs both cases on a copy of rtl/srch_cfd.sv
under the build folder with the one-line change above. code_groups_low_90
passed, and code_groups_high_90 failed at the STEP2 report of its fourth
round, whose fifth candidate decodes group 58::

   ERROR at 33968232.540 ns: report 13 header 91100007 (expected packet 12, line 103) word 10: got 00006823, expected 00006d0a
   BENCH FAIL 2 errors, first: report 13 header 91100007 (expected packet 12, line 103) word 10: got 00006823, expected 00006d0a

The metric fell by 1,255, the difference between the SSC energies of codes 9
and 10 in the slot that the changed entry reads.

``make table-faults`` (scripts/table_faults.py) reads both cases, computes
each candidate's SSC energies from the samples with the reference model's
arithmetic, checks that the model's decode gives every STEP2 word that the
cases expect, and then changes each of the 960 table entries to each of the
15 other SSC numbers in turn::

   64 candidates in 2 cases, winning rows 64 of 64
   14400 single-entry changes, 0 leave every STEP2 word as it is
   TABLE FAULTS PASS

``make table-faults-fails`` gives code_groups_low_90 alone, where the 7,200
changes in rows 32 to 63 leave its words as they are, and the script fails
with ``TABLE FAULTS FAIL``. On the case search_90, which writes PSC and SSC,
it stops with ``TABLE FAULTS ERROR``, since it takes the reset settings.
The count rests on the model's decode: the RTL was run on the one change
above only.

4 Function
==========

``make function JOBS=12`` on the base, with nothing else running (13 min),
with both cases among the extra benches::

   PASS  bench        16 of 16 items passed, 62 s
   PASS  coverage     3 of 3 items passed, 93 s
   PASS  mutants      2 of 2 items passed, 782 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 70.0% by the design's own bench alone, which is what binds at a release

Coverage rose to 98.3% of lines and 97.4% of branches (98.3% and 97.3% in run
r23). The draw was that of run r23, 28 of 30 mutants and 16 of 20 in control
logic caught, with the same survivors (1, 6, 90, 92, 99 and 106). The
design's own bench took 31.6 s in this run (rtl_simulation_s), while the
extra benches ran beside it. The final revision's coverage and mutants were
not run here.

``make interface-tests JOBS=3`` passed every run of the three targets in
112 s; the two code-group runs took 45 s each with three runs at a time.

5 Found on the way
==================

The first draft of the cases sent each ABORT right behind the round's STEP2
report. The RTL of the base then sent no VERIFY report in any of the four
rounds, while the model expected one from each round's first dwell at both
timing corners. The RTL queues a round's hypotheses only once the STEP2
report has left and its metric scan has chosen the first (srch_sched,
states R_WAIT and R_QUEUE), so the ABORT met no dwell that had loaded its
first code and flushed the queue, as interface section 3 says for ABORT.
The model queues the hypotheses at the decode and dispatches the first
within 8 cycles at its late corner. The interface specification leaves the
time of queueing open, so both are legal, but the model's corners do not
bracket the RTL here, and an ABORT in that window would give a case whose
VERIFY report rests on a cycle count. No committed case sends an ABORT
there: the code-group cases hold the first dwell with a host capture, and
the case search does the same. The model was not changed.

6 Not checked
=============

Table changes were run on the RTL for the one entry above only. The cases
decode one cell per group, each at one shift, and use one SSC frame and the
reset ssc_shift.

7 Sign-off
==========

With both cases among the extra benches, one make signoff with --record in
a clean clone of commit 32b1185 gave SIGNOFF PASS on both revisions (runs
r24 and f12, run record r24_signoff), with coverage of 98.3% and 97.4% on
the base and 98.5% and 97.6% on the final revision, and the same mutant
survivors.
