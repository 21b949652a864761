..
   ==========================================================================
   mutants_fifth.rst : survivors after the interface mends
   ==========================================================================

=======================================================
Run record: fifth mutant run, after the interface mends
=======================================================

1 Survivors before
==================

The sign-off build of runs r21 and f09 (commit ca85b31) ran the mutant check
on both revisions with the interface tests as extra benches. It left the
survivors below. The final revision's numbers are the same changes, in the
same order.

========= ============ ============ ======================================
Revision  All modules  Control      Survivors
========= ============ ============ ======================================
Base      28 of 30     14 of 20     1, 6, 90, 92, 97, 99, 104, 106
Final     28 of 30     14 of 20     2, 7, 90, 92, 98, 100, 106, 108
========= ============ ============ ======================================

The control count stood at the bar of 14. Each survivor is matched with the
earlier analysis in the table below.

=============== =========================================== ============================ ======================
Base (final)    Change                                      Earlier                      Now
=============== =========================================== ============================ ======================
1 (2)           u_psc_acc.state never reset                 1, caught by reset_pick      Section 2, no case
6 (7)           round_collect true in R_WAIT                5 (final 6), argued          Argument holds
90 (90)         PSC0 read register loads after writes       90, lemma                    Lemma proved again
92 (92)         Report kind reloaded on every word          94, lemma                    Lemma proved again
97 (98)         Link tracker's first-word flag never loaded new                          Link testbench part C
99 (100)        write_last stuck at 1                       100 (final 101), argued      Argument holds
104 (106)       time_fresh's next value inverted            new                          Case capture_one_90
106 (108)       sort_round cleared outside PICK and SORT    106 (final 108), proof       Proof passes again
=============== =========================================== ============================ ======================

2 Peak picker state without reset
=================================

The fourth run's reset_pick case caught this mutant because, at that time,
the scheduler started step 1 at the SEARCH. The case put the release of rst_n
2,573 cycles (the pick and the sort) before the second SEARCH, so the
picker's stale step1_done came in the first cycle of R_STEP1. Commit cf45a47
made step 1 start with its own first sample, at hc mod 5,120 = 510, from the
new round state R_ORIGIN, and that start sets the picker's state to
WAIT_SLOT, which ends any stale pick.

A probe of the RTL with the mutant written in by hand, at 11.111 ns on
reset_pick_90, gave the events below (cycles of a counter in the scratch
copy).

=========================================== =========
Event                                       Cycle
=========================================== =========
First round's step1_start (hc 510)          5,293
First round enters PICK                     56,905
core_rst_n released, picker in PICK         58,603
Second SEARCH taken                         61,174
Stale step1_done, round enters R_ORIGIN     61,176
=========================================== =========

The stale pulse now meets R_ORIGIN, which ignores it. The scheduler takes
step1_done only in R_STEP1, and only in that state's first cycle can the
pulse still come from a stale pick. rst_n restarts the time base at hc 0, so
the first step 1 after a reset starts at least 510 sample periods after the
release, 5,100 cycles at the interface's fastest rate of 9 MHz. A stale pick
ends at most 2,573 cycles after the release. A state left in ACCUMULATE or
WAIT_SLOT accumulates one slot from the first sample, or from hc 510, and
ends its pick about 2,580 cycles after hc 5,119 or 5,629. A start of step 1
before that end sets the state to WAIT_SLOT, and the next start after it
lies at least 511 samples later. step1_busy is not read, every step1_start
clears the list registers, a pick only reads the PSC memories, and the first
slot of every step 1 writes each PSC word before any read. No legal input
can therefore make the mutant differ at the ports.

A unit proof would need the time base, the scheduler and the peak picker
together, with the sample rate as an assumption and a depth of over 5,000
cycles, and was not attempted. The mutant is listed as unproved. The comments
of reset_pick in model/make_cases.py and its row in the grade's case README
now say that its figures date from the old scheduler. The case itself is
unchanged.

3 Time base flag of the first sample
====================================

Mutant 104 (final 106) inverts the whole next value of time_fresh, not only
the value loaded on smp_restart, as the sign-off's mutant netlist shows
(``time_fresh <= ~(smp_restart ? 1 : (smp_stb ? 0 : time_fresh))``). After
a reset the flag therefore toggles on every cycle until the first sample. A
CAPTURE at hc 0 is armed in the cycles in which the flag is high, so
capture_zero_90 started every capture with the first sample, as on the RTL.
A copy with only the restart value inverted fails capture_zero_90 (the
CAPTURE report after smp_rst_n never comes), which is why the case was
written that way.

In the cycles in which the mutant's flag is low, the start is decided by
smp_hc == B - 1 on the time base's reset value of 0, so a capture at hc 1
armed before the first sample starts at hc 0. The new case capture_one_90
sends that CAPTURE 30 idle lines after the power-on reset and expects the
CAPTURE report with start 1. On the mutant written in by hand it fails in
both revisions with::

   ERROR at 538955.722 ns: report 1 header 92020001 (expected packet 0, line 2) word 1: got 00000000, expected 00000001

It passes on the RTL of both revisions in ``make bench-faults``, to which
it was added, and it is an extra bench of both grade configurations.

4 Link tracker flag of the first payload word
=============================================

Mutant 97 (final 98) never loads track_first, so the tracker does not see a
WRITE whose address and length run past the 17 registers, and classes its
last word as a WRITE that takes no response. The parser still answers it with ERROR
code 5. While that word lies between the pins and the parser, the link
counts one response too few.

Part C of link_tb holds m_axis and sends three one-word packets of the
unknown opcode 0x08, so that the WRITE to address 0x20 after them is the
response that fills the queue. The RTL then holds the next malformed packet
at its last word (395 cycles, allowed) and takes the following WRITE of PSC,
SSC, VER and PATH with at most two cycles on each word. The mutant takes the
malformed packet, whose error then waits at the parser, and the WRITE behind
it stops at its third word. With the mutant written in by hand both
revisions fail with::

   ERROR at 16455.391 ns, input C: WRITE 0x36 word 2 waited 388 cycles, at most 2 allowed

Both revisions need exactly three packets ahead of the WRITE. With two the
queue is not full and nothing is held, and with four the WRITE itself is
held at its last word. ``make link-bench`` passes on the RTL of both
revisions, and a copy that expected code 4 for the WRITE failed on its
report check.

5 Unit proofs
=============

On the current RTL ``make mutant-proofs`` could not run. Its PSC unit named
the RAM wrappers' test_mode port, which became scan_en with the clock gates'
test enable, and the sort_round edits named the ARM state that commit cf45a47
removed. The unit now takes scan_en, held static in the miters, the edits of
sort_round and of the negative mutant no longer name ARM, and the PSC0 lemma
reads ACCUMULATE as state 2. It had read state 3, which is now PICK. An
assertion that state 3 with an odd accumulation position never occurs was
proved by PDR in 0.09 s, so the lemma's accumulation term had become empty.
With state 2 the same condition is reached at step 24.

The results on both revisions are listed below.

====================== ========================== ============ =============================== =============
Proof                  Mutant                     Unit         Base                            Final
====================== ========================== ============ =============================== =============
rd_reset_sync_stage1   not drawn                  srch_smp_if  PDR, 16.6 s                     16.7 s
sort_round_pick        106 (108)                  srch_psc_acc Signal correspondence           Same
rpt_kind_held          92                         srch_sched   PDR, 6.0 s, 10 registers free   5.4 s
psc0_read_before_use   90                         PSC unit     PDR, 1.8 s                      1.9 s
====================== ========================== ============ =============================== =============

``make mutant-proofs-fail`` refuted the picker without reset at step 2,
as it must. That mutant changes step1_done at its unit's ports although no
case reaches it at srch's ports (section 2).

6 Survivors that stay listed
============================

Mutant 6 (final 7) makes round_collect true in R_WAIT. A result of an
earlier round can reach R_WAIT only from a dwell that outlasts the new
round's step 1, step 2 and decode (fourth mutant run record, section 4).
Step 1 now starts later still, at its first sample, so the argument holds.

Mutant 99 (final 100) sets path_done in every cycle. srch_energy.sv and
srch_metrics.sv have not changed since the fourth run. The sign-off's own
mutant build of runs r21 and f09 gave ``FIGURE path_cycles 6527`` with the
mutant against 6,565 without it on the workload run, and every report the
same.

7 Outcome
=========

The function check ran once on each revision, with capture_one_90 and part
C among the extra benches, as ``make function JOBS=4`` from commit 511355b
and ``make function REVISION=final JOBS=4`` from commit 4e253c4, which
changes only a Makefile comment and the README. Both passed with the counts
below.

========= ============ ============ ========== ============================
Revision  All modules  Control      Check time Survivors
========= ============ ============ ========== ============================
Base      28 of 30     16 of 20     1,012 s    1, 6, 90, 92, 99, 106
Final     28 of 30     16 of 20     660 s      2, 7, 90, 92, 100, 108
========= ============ ============ ========== ============================

Mutant 97 (final 98) fell to ``link_tb.hold=400,slow=16`` and mutant 104
(final 106) to ``srch_tb.test=capture_one_90`` in both runs. The check
printed the following for the control draw of each revision.

::

   note: control: 70.0% by the design's own bench alone, which is what binds at a release

Both new tests are extra benches, so at a release the control draw still
stands at 14 of 20, the bar. In the final revision's run the check's own
equivalence step for survivors was killed by the system (``yosys exited
with -9``), while another sign-off run was using the machine. The base's
run tried its survivors and found 105 equivalent, as before.

The survivors before and after are listed below.

========= ================================ ========================== ===========================
Revision  Survivors before (runs r21, f09) Survivors of the check now Without case or proof now
========= ================================ ========================== ===========================
Base      1, 6, 90, 92, 97, 99, 104, 106   1, 6, 90, 92, 99, 106      1, 6, 99
Final     2, 7, 90, 92, 98, 100, 106, 108  2, 7, 90, 92, 100, 108     2, 7, 100
========= ================================ ========================== ===========================

Mutants 90, 92 and 106 (final 108) rest on the proofs of section 5. Mutant
1 (final 2) is argued in section 2, and 6 (final 7) and 99 (final 100) in
section 6.

8 Bench time
============

capture_one_90 simulates 653 us and took 0.52 s in ``make bench-faults``
(0.55 s on the final revision). Part C adds 5 us to link_tb, which ran in
0.04 s. The bench stage of the function checks, extra benches included,
took 152 s (base) and 139 s (final revision) while another sign-off run
shared the machine, so these times do not measure the new tests. The bench stays over its 40 s target (signoff/pending).

9 Not checked
=============

Mutant 1 (final 2) and mutants 6 (final 7) and 99 (final 100) have neither
case nor proof. The new tests were checked against mutants written in by
hand in scratch copies of the RTL. The simulator of tools/ was not run on
the new tests, and the gate-level checks did not run with them.
