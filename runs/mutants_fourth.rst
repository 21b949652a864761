..
   ==========================================================================
   mutants_fourth.rst : survivors after the clock gates, case and proofs
   ==========================================================================

=======================================================================
Run record: fourth mutant run, after the clock gates
=======================================================================

1 Runs
======

The sign-off mutant check ran on both revisions from commit c5c7bc4, which
puts each SRAM's clk0 and the despreaders' chip, sum and hold registers behind
clock gates, with every gate's test enable on test_mode. The final revision
ran on its patched copy (``make eco-tree``). The commands and their results
are listed below.

::

   signoff run signoff/srch.toml --only lock,design,bench,mutants -j 4 --out build/signoff/mut_base
   signoff run signoff/srch_final.toml --only lock,design,bench,mutants -j 4 --out build/signoff/mut_final

========= ============ ============ ========== ==========================
Revision  All modules  Control      Check time Survivors
========= ============ ============ ========== ==========================
Base      27 of 30     15 of 20     1,423 s    1, 5, 16, 90, 93, 94, 100,
                                               106
Final     27 of 30     15 of 20     1,656 s    2, 6, 16, 90, 93, 94, 101,
                                               108
========= ============ ============ ========== ==========================

The survivors are the same eight changes as at release 1.0. Only the base's
number 6 moved to 5 (``u_sched.round_state[0] stuck at 1`` in
round_collect). No mutant of this draw lies on an enable of the new clock
gates, so none of them is a survivor (section 5).

2 Peak picker state without reset
=================================

Base mutant 1 and final mutant 2 take the reset away from
``u_psc_acc.state``. After rst_n during PICK the picker stays in PICK with
pick_count cleared, runs a whole pick and sort, and raises step1_done 2,573
cycles after the release. The scheduler takes step1_done only in R_STEP1, so
the stale pulse ends a new round's step 1 only when that round enters
R_STEP1 in exactly the cycle of the pulse. The round then reports STEP1 at
once, with the cleared candidate list.

The new case reset_pick (model/make_cases.py) makes that cycle. A SEARCH at
line 20 starts a step 1 from n = 510 to 5,629, and rst_n of 3 cycles falls
150 lines into its pick. The reset event's phase of 198 cycles puts the
release 2,573 cycles before the cycle in which a second SEARCH, 300 lines
after the reset's idle gap, brings the scheduler into R_STEP1. ABORT follows
40 lines later, and a READ of STATUS gives the only expected report. The
samples come at 112 ns. The figure was read from a probe of the RTL with the
mutant written in by hand, in a scratch build, as below (cycles of the
testbench's clk counter).

=========================================== =========
Event                                       Cycle
=========================================== =========
First round enters PICK                     47,425
core_rst_n released                         48,870
Stale step1_done, scheduler's step1_start   51,443
=========================================== =========

The case passes on the RTL of both revisions and fails on the mutant in the
sign-off command's own mutant build (``+signoff_mutant=1`` in the base,
``+signoff_mutant=2`` in the final revision), with the lines below in both.

::

   ERROR at 686042.849 ns: report 1 header 90080002 matches no expected report
   BENCH FAIL 1 errors, first: report 1 header 90080002 matches no expected report

The case catches the mutant only while the pick's length and the SEARCH path
keep their cycle counts. A change there moves the stale pulse away from the
scheduler's entry, and the case then passes on the mutant as well. The
generator's comment says so.

Regenerating all cases left every existing case folder byte for byte as
committed, in the base (``git status`` clean under tests/cases apart from the
new folder) and in the patched copy (``diff -r`` of each of the eleven folders
against the copy made before the change). tests/cases/README.rst is locked as
it stood at release 1.0, so the generator leaves the new case out of it, and
this record describes the case.

3 Unit proofs
=============

3.1 Method
----------

scripts/mutant_proof.py (``make mutant-proofs``, ``REVISION=final`` for the
patched copy) writes each mutant back into a copy of its unit's RTL as text,
renames the modules of both copies, and builds a miter of the unit against
its mutant with Yosys. Both copies start from zeros and share every input.
The kit's clock gate is modelled as its latch, and clocks and asynchronous
resets are inputs of a multiclock model, in which clk toggles on every step
and other inputs change only while clk is low. An SRAM macro is removed, and
its read data becomes an input that both copies share, while its own inputs
are compared. ABC then runs signal correspondence and, on what is left, PDR.
Only a constant trigger or "Property proved" is a pass. A time-out or
"UNDECIDED" is not.

Two direct miters stayed undecided after 1,800 s of PDR (section 3.3). Their
mutants are settled instead by a lemma on the unmutated unit, proved by the
same flow, from which the miter's claim follows by the argument given with
each.

``make mutant-proofs-fail`` runs the flow on a copy of the peak picker whose
state loses its reset, the change that reset_pick catches, where the miter
must fail. It failed at step 2, as required.

3.2 Assumptions
---------------

Each assumption is a guarantee of the rest of srch. They are listed below.

=============================== ========================================================
Assumption                      Reason
=============================== ========================================================
test_mode holds its value       Static input (interface specification, section 1)
smp_clk rising edges at least   The specification gives 75 MHz against at most 9 MHz,
2 clk periods apart             a ratio of 8.3
mf_stb at most once in four     srch_smp_if releases a sample at most every four
cycles                          cycles and srch_psc_mf has a fixed latency
srch_rpt_take only with         srch_rpt_tx takes a search report word only from the
srch_rpt_valid                  source that it selected by srch_rpt_valid
=============================== ========================================================

3.3 Results
-----------

The results of ``make mutant-proofs`` on both revisions are given below. The
units of the first three rows are byte for byte the same in the patched copy.
The scheduler differs there, so its lemma was proved on the patched copy's
scheduler.

=========== ========================== ============ =================================== ===========
Mutant      Change                     Unit         Result, base                        Final
=========== ========================== ============ =================================== ===========
16          Read-side reset            srch_smp_if  Miter proved by PDR, 1,231 s        1,086 s
            synchronizer stage1 never
            reset
106 (108)   sort_round cleared outside srch_psc_acc Miter proved by signal              Same
            PICK and SORT                           correspondence, about 30 s
90          PSC0 read register loads   PSC unit and Lemma psc0_read_before_use proved   1.5 s
            after writes               3 wrappers   by PDR, 0.8 s
94          Report kind reloaded on    srch_sched   Lemma rpt_kind_held proved by PDR,  16.3 s
            every word                              8.6 s
=========== ========================== ============ =================================== ===========

The PDR time of mutant 16 varied between 125 s and 1,231 s over six runs on
the shared machine, against a time-out of 1,800 s. The scheduler's model
leaves 10 sampling registers of the multiclock model without a start value,
which widens the behaviours that the lemma covers and so cannot make it pass
falsely. The script reports that count with the verdict.

Mutant 16 changes only when the read side leaves reset. The stage flops and
the time base take rst_n, and the write side sees the read side only through
rd_gray, so the miter compares fifo_read, rd_bin and rd_gray instead of the
unit's ports. Equal reads and pointers give equal FIFO words and equal
downstream logic.

Mutant 106 (final 108) clears sort_round in every state other than PICK and
SORT instead of in PICK, because the inverted match reaches only
sort_round's multiplexer. There both the inverted match and SORT select in
state SORT, and Yosys's pmuxtree, which the check runs, takes SORT's
increment (read from the RTLIL that Yosys makes of the unit). Signal correspondence proves the unit unchanged.

For mutant 90 the direct miter of the PSC accumulator and its three RAM
wrappers (``--open psc0_read_after_write``) was undecided after 1,800 s, with
PDR at frame 354. The lemma psc0_read_before_use holds
that the unit takes PSC0's word (old_word of an accumulation write, or
load_word of the pick) only when PSC0's last access was a read, or in test
mode. The mutant's read register differs from the RTL's only after a write
and until the next read, so its outputs are the RTL's.

For mutant 94 the direct miter of the scheduler (``--open rpt_kind_reload``,
comparing rpt_kind) was undecided after 1,800 s, with PDR at frame 9. The lemma rpt_kind_held
holds that rpt_kind_sel equals rpt_kind_q whenever rpt_index is not 0, so a
reload on every word loads the kind that the header loaded, and rpt_kind_q is
read only through rpt_kind.

Each lemma's signals were checked to be bound to live logic by asserting a
reachable condition instead (rpt_index at 0, an odd accumulation position),
which failed at steps 9 and 72. A version of the accumulator lemma whose
ghost registers had no start value also passed, and that version can only be
harder to prove.

4 Survivors that stay listed
============================

The three survivors below neither have a proof nor can be caught by a case.

Mutant 5 (final 6) makes round_collect true in R_WAIT. A result or report
of an earlier round can arrive there only if a dwell of a round aborted
before it outlasts the new round's step 1, 15 slots of step 2 and its
decode, at least 327,680 cycles against at most 9,000 (run record "mutant
run with an aborted round", section 3.1). A unit proof would need those durations as assumptions and
was not attempted.

Mutant 93 lets any packet in parsing claim the last queue entry, so an
automatic path search can enter one dwell later, or after a host job that
the specification lets take the entry first. Only the order of queue
entries changes, which the interface specification (section 5) leaves free.
A capture cannot run in between, because the queue is not empty. No case
can check an order that the specification leaves open.

Mutant 100 (final 101) sets write_last, and so path_done, in every cycle,
so that the metrics unit leaves WAIT_RESULT at the dwell's last chip
instead of after the last profile write. Read from the RTL, its threshold
takes 31 cycles and it reads one profile word every two cycles, so it reaches
word 48, the last that the energy unit writes, about 90 cycles after that
write, and every value is the same. Only the completion stamp and the
report's cycle move. The workload run on the mutant passed with
``FIGURE path_cycles 6527`` against 6,565 on the RTL. The interface
specification bounds the path cycles from above only.

5 Clock-gate enables
====================

The draw of section 1 holds no mutant on the new gates' enables. Each enable
was therefore forced in a scratch build and the runs workload, window,
reset_core and reset_pick were simulated, with the outcome below.

=============================== ================================ ==================
Enable forced                   Runs                             Reading
=============================== ================================ ==================
Despreader sum gate at 1        workload, window, reset_core     Caught
                                fail
Despreader sum gate at 0        the same three fail              Caught
Despreader chip gate at 1       all pass                         Power only
Despreader hold gate at 1       all pass                         Power only
SRAM macro gate at 1            all pass                         Macro idle
=============================== ================================ ==================

A forced-open chip gate loads a product that is used only in the cycle after
chip_en, a forced-open hold gate shifts the drained chain between drains, and
a forced-open macro gate clocks the macro with csb0 high. None of the three
was proved.

6 Outcome
=========

The survivors before and after this work are listed below. The sign-off
mutant check ran again with reset_pick in the bench (section 7).

========= ============================ ============================ ===========================
Revision  Survivors before (c5c7bc4)   Survivors of the check after Without case or proof after
========= ============================ ============================ ===========================
Base      1, 5, 16, 90, 93, 94, 100,   5, 16, 90, 93, 94, 100, 106  5, 93, 100
          106
Final     2, 6, 16, 90, 93, 94, 101,   6, 16, 90, 93, 94, 101, 108  6, 93, 101
          108
========= ============================ ============================ ===========================

The check after the case caught 28 of 30 over all modules and 15 of 20 in
control logic in both revisions (835 s for the base, 1,508 s for the final
revision), with mutant 1 (final 2) caught by the reset_pick run. The proofs of
section 3 are the project's own and do not change the check's count. In the
base run the check's own equivalence step for survivors was killed by the
system (``yosys exited with -9``), so that run tried none of its survivors for
equivalence. The final revision's run printed no such note.

7 Bench and check times
=======================

reset_pick simulates 828 us and took 1.1 s in the sign-off bench check of
either revision, which now runs eleven cases in the base and twelve in the
final revision.

The table below gives the total time of the runs that the sign-off bench
check printed. The totals follow the machine's load more than the cases.

========================================= ========== ==========
Check                                     Base       Final
========================================= ========== ==========
Mutant check's bench, before (c5c7bc4)    59 s       71 s
Bench check with reset_pick               54 s       59 s
Mutant check's bench with reset_pick      46 s       67 s
reset_pick alone                          1.0-1.1 s  1.1 s
========================================= ========== ==========

8 Not checked
=============

Mutants 5 (final 6), 93 and 100 (final 101) have neither proof nor case. The
two direct miters of mutants 90 and 94 stayed undecided, and those mutants
rest on their lemmas with the argument of section 3.3. The mutants of
section 5 were simulated and not proved. The coverage and gate-level checks
did not run with the new case. The bench stays over its 40 s target.
