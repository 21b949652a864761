..
   ==========================================================================
   assertion_fails.rst : RTL assertions failing on broken copies
   ==========================================================================

=======================================================================
Run record: assertions seen failing on broken RTL
=======================================================================

1 Check
=======

The RTL of srch holds 20 concurrent assertions in nine units, and the
patches of the final revision keep all 20. Two of them (fifo_no_overflow and
alloc_in_range) take the final revision's FIFO depth of 18 in place of 16, and
two more (fifo_write_reserved and credit_reserved) keep their text but check a
FIFO that reserves nine words for a path report. Until this run, no run
record showed any of them failing.

scripts/assertion_fails.py copies the RTL and design.json of a revision into
build/, replaces one text of one unit there, and runs the testbench with one
case in the simulator, with the command of ``make four-state``. An item
passes only when the run exits non-zero and the simulator names the item's
own assertion as failed. A run that passes, fails on another assertion alone,
crashes or runs past its time-out of 600 s fails the item. The edit's text
must occur exactly once in its unit, and every assertion that the RTL holds
must have an edit. The unedited copy runs the same cases and must give BENCH
PASS with no assertion failed. Four runs go at a time. The RTL, testbench and
cases were not changed, since the edits are applied only in the scratch
copies.

The runs below were made at commit 125878d, the final revision on its
patched copy (``make eco-tree``).

::

   make assertion-fails
   make assertion-fails REVISION=final
   make assertion-fails-fail
   make assertion-fails-fail REVISION=final
   make assertion-survey
   make assertion-survey REVISION=final

2 Edits and cases
=================

Each edit is one line of the kind that a design slip leaves: a lost
condition, a wrong bound or width, a lost inversion or a stuck bit. The edits
and their cases are listed below. An edit often lies in the unit that drives
the checked signals, such as the scheduler for the buffer's and the report
FIFO's assertions. The two FIFO edits of the final revision follow its
nine-word reservation and are given in the second table.

====================== ================ ================================================= ============
Assertion              Edited unit      Edit                                              Case
====================== ================ ================================================= ============
load_outside_drain     srch_energy      Drain starts on chip_sym_last instead of          workload
                                        symbol_wait, one cycle early
drain_before_symbol    srch_energy      drain_count declared [3:0], so it never reaches   workload
                                        31 and the drain never ends
results_before_pass    srch_energy      deciding set to 1 instead of 0 after step 7       workload
one_dwell_at_a_time    srch_metrics     ``!ctx_kind`` read as ``ctx_kind`` in             workload
                                        WAIT_RESULT
next_load_within_8     srch_sched       ``~shadow_kind`` read as ``shadow_kind`` in       workload
                                        pass_last at the dwell load
queue_no_overflow      srch_sched       job_space as ``queue_count <= 8`` instead of      window
                                        ``!= 8``
queue_no_underflow     srch_sched       queue_pop without ``queue_count != 0``            workload
auto_no_overflow       srch_sched       auto_result without res_valid                     search
states_held            srch_sched       queue_pop without ``~more_passes``                workload
flight_no_overflow     srch_sched       flight_count without its decrement                workload
credit_reserved        srch_sched       credit_take without credit_avail                  workload
alloc_in_range         srch_sched       credit_release on every flush, without the        config
                                        P_READY term
pass_sample_in_range   srch_sched       Bit 10 of pass_sample stuck at 1 at the dwell     workload
                                        load
start_when_idle        srch_sched       load_pass without ``~pass_start``                 workload
capture_apart          srch_sched       cap_valid not cleared by cap_start                search
load_between_chips     srch_buf         chip_pass_last at LAST_CHIP - 2                   workload
no_accept_when_full    srch_cfg_rx      s_axis_tready without ``~skid_valid_next``        config
fifo_no_overflow       srch_rpt_tx      credit_avail while fifo_alloc_next <= 16          backpressure
                                        instead of 8
fifo_write_reserved    srch_rpt_tx      A report of eight words reserved as seven         workload
deselect_after_access  srch_sram_512x32 deselect_pending stuck at 0                       workload
====================== ================ ================================================= ============

The final revision's FIFO edits are given below. The other 18 edits match
their text exactly once in the patched copy and are the same.

====================== ================ ================================================= ============
Assertion              Edited unit      Edit, final revision                              Case
====================== ================ ================================================= ============
fifo_no_overflow       srch_rpt_tx      credit_avail while fifo_alloc_next <= FIFO_DEPTH  backpressure
                                        instead of FIFO_DEPTH - LONG_WORDS
fifo_write_reserved    srch_rpt_tx      LONG_WORDS of 8, so a path report of nine words   workload
                                        is reserved as eight
====================== ================ ================================================= ============

The cases were chosen from the RTL and the cases' contents as follows.

The workload case captures, then runs four VERIFY and four PATH dwells,
interleaved and queued during the capture, so it passes through every stage
of a dwell: single and multi-pass loads, symbol drains, the verification
decision, the metrics unit and the dwell reports. Its fifth dwell load meets
a flight_count that never fell, and after its last job the queue is empty
while the capture is valid. A VERIFY dwell lets the next job reach P_CREDIT
while the path report before it still holds its space, so credit_avail is
low there. With path dwells alone, the next job is prepared only after the
last pass has loaded, when the earlier report has left. A reservation one
word short is used up only by a report with no other reservation behind it,
the last one of the case.

The window case sends twelve PATH packets during its capture, against eight
queue entries, and the queue cannot drain while the capture runs. With
job_space always set, the ninth packet is pushed at a count of 8. The
workload case sends exactly eight jobs.

Only the search case runs a whole round with automatic path requests. With
auto_result taken from the held res_auto instead of the res_valid pulse, the
round's first verified automatic result requests a path every cycle until the
eight entries are full. The same case is the only base case with a capture
while jobs enter the queue after an earlier capture. The host CAPTURE across
the first round's decode holds the round's first dwell until it completes,
and with cap_valid kept from the round's own capture that dwell runs during
the host capture.

The config case sends malformed packets back to back. Most of them have no
class that the ready prediction blocks, so s_axis_tready stays high, and the
parser stalls on a packet's last word while the error response of the packet
before is still pending. The skid register then holds a word, and without
``~skid_valid_next`` the next word is accepted on top of it. The same case
runs no dwell and sends ABORT, so a release on every flush takes 8 from an
empty count, and fifo_alloc wraps to 24.

The backpressure case holds m_axis_tready low from before the capture
completes until three reports wait. With credit up to the FIFO's depth, a
third report is reserved (fifo_alloc 24) and written at a count of 16.

deselect_after_access fails on the first SRAM access of any case.

3 Results
=========

Every edit failed with its own assertion in both revisions, and the unedited
RTL passed the five cases in both. The run of each item is listed below with
its run time, the simulated time of the first failure of its own assertion in
the base, and the other assertions that failed in the same run. The final
revision's first failures came at the same times, except for credit_reserved
(749.1 us), fifo_write_reserved (977.8 us, the last path report) and
queue_no_underflow and fifo_no_overflow (13 ns apart).

====================== ============ ======= ======= ============ ===================================== ==========
Assertion              Case         Base    Final   First        Also failed                           Bench
                                                    failure
====================== ============ ======= ======= ============ ===================================== ==========
load_outside_drain     workload     6.0 s   5.6 s   565.5 us                                           FAIL
drain_before_symbol    workload     5.8 s   7.4 s   568.9 us     load_outside_drain,                   FAIL
                                                                 results_before_pass,
                                                                 one_dwell_at_a_time
results_before_pass    workload     5.8 s   5.3 s   586.2 us                                           FAIL
one_dwell_at_a_time    workload     3.4 s   5.2 s   665.6 us                                           FAIL
next_load_within_8     workload     4.0 s   4.6 s   582.7 us                                           FAIL
queue_no_overflow      window       8.2 s   8.9 s   54.0 us                                            FAIL
queue_no_underflow     workload     4.9 s   5.3 s   956.2 us                                           FAIL
auto_no_overflow       search       25.6 s  23.4 s  11,347.2 us  queue_no_overflow,                    FAIL
                                                                 queue_no_underflow
states_held            workload     5.4 s   5.7 s   603.3 us                                           FAIL
flight_no_overflow     workload     4.9 s   4.8 s   769.4 us                                           PASS
credit_reserved        workload     5.8 s   4.6 s   666.3 us     alloc_in_range                        PASS
alloc_in_range         config       5.2 s   5.8 s   769.5 us                                           PASS
pass_sample_in_range   workload     5.0 s   5.6 s   561.8 us                                           FAIL
start_when_idle        workload     4.3 s   4.8 s   582.6 us                                           FAIL
capture_apart          search       27.9 s  30.2 s  11,348.3 us                                        FAIL
load_between_chips     workload     3.6 s   3.5 s   582.6 us     one_dwell_at_a_time                   FAIL
no_accept_when_full    config       3.7 s   4.3 s   2.8 us                                             FAIL
fifo_no_overflow       backpressure 4.7 s   6.1 s   687.1 us     alloc_in_range (first, 645.4 us)      FAIL
fifo_write_reserved    workload     4.7 s   5.1 s   981.4 us     alloc_in_range                        PASS
deselect_after_access  workload     5.0 s   6.8 s   27.9 us                                            PASS
====================== ============ ======= ======= ============ ===================================== ==========

The bench column gives the testbench's own verdict in the base. It is the
same in the final revision. In five runs the bench passed and only the
assertion caught the edit.

The unedited runs are listed below.

============ ======= ======= ==========================================
Case         Base    Final   Result, both revisions
============ ======= ======= ==========================================
workload     4.4 s   4.5 s   Exit 0, no assertion failed, BENCH PASS
window       8.3 s   7.1 s   Exit 0, no assertion failed, BENCH PASS
search       28.0 s  28.8 s  Exit 0, no assertion failed, BENCH PASS
config       4.2 s   4.6 s   Exit 0, no assertion failed, BENCH PASS
backpressure 6.2 s   6.2 s   Exit 0, no assertion failed, BENCH PASS
============ ======= ======= ==========================================

The whole check took 62 s for the base and 65 s for the final revision on
four threads on a shared machine. The lines of
a failed assertion in the simulator's log are given in the tool log
excerpts, section 6. The check's last lines were as follows.

::

   ASSERTION FAILS PASS: 20 of 20 edits caught by their own assertion, unedited RTL passed 5 of 5 cases, base revision, 61 s
   ASSERTION FAILS PASS: 20 of 20 edits caught by their own assertion, unedited RTL passed 5 of 5 cases, final revision, 65 s

fifo_no_overflow cannot fail alone. A write at a count of 16 meets either
fifo_alloc <= fifo_count, which fifo_write_reserved rejects, or fifo_alloc
above 16, which alloc_in_range rejects, and the final revision's depth of 18
changes only the bound. In the backpressure run alloc_in_range failed first,
at the third reservation.

4 Cases that reach each rule
============================

``make assertion-survey`` ran every edit on every case of the bench, eleven
in the base and twelve in the final revision, in 444 s and 549 s. Every
unedited case passed. The table below counts the cases in which each edit
failed with its own assertion.

====================== ======== ======== ==============================================
Assertion              Base     Final    Cases without the failure, base
====================== ======== ======== ==============================================
load_outside_drain     9 of 11  10 of 12 config, reset_pick
drain_before_symbol    9 of 11  10 of 12 config, reset_pick
results_before_pass    8 of 11  8 of 12  window, config, reset_pick
one_dwell_at_a_time    8 of 11  8 of 12  window, config, reset_pick
next_load_within_8     8 of 11  8 of 12  window, config, reset_pick
queue_no_overflow      3 of 11  3 of 12  All but search, window and frame_edge
queue_no_underflow     9 of 11  10 of 12 config, reset_pick
auto_no_overflow       1 of 11  1 of 12  All but search
states_held            5 of 11  7 of 12  reset_core, reset_smp, reset_both, config,
                                         gaps, reset_pick
flight_no_overflow     5 of 11  6 of 12  reset_core, reset_smp, reset_both, config,
                                         gaps, reset_pick
credit_reserved        4 of 11  4 of 12  All but workload, search, frame_edge and
                                         backpressure
alloc_in_range         5 of 11  5 of 12  All but reset_smp, reset_both, config, gaps
                                         and reset_pick
pass_sample_in_range   9 of 11  10 of 12 config, reset_pick
start_when_idle        9 of 11  10 of 12 config, reset_pick
capture_apart          1 of 11  2 of 12  All but search (and diversity in the final
                                         revision)
load_between_chips     8 of 11  9 of 12  search, config, reset_pick
no_accept_when_full    1 of 11  1 of 12  All but config
fifo_no_overflow       1 of 11  1 of 12  All but backpressure
fifo_write_reserved    9 of 11  10 of 12 config, reset_pick
deselect_after_access  11 of 11 12 of 12 None
====================== ======== ======== ==============================================

config and reset_pick run no dwell. Results before the pass, a verification
stuck in WAIT_RESULT and a verification's pass that is not its last need a
VERIFY dwell, which window lacks. In search the load_between_chips edit
failed one_dwell_at_a_time only. The final revision's diversity case adds
itself to most rows, and to capture_apart. Four rules are reached by one case only with these edits:
auto_no_overflow and capture_apart (search), no_accept_when_full (config)
and fifo_no_overflow (backpressure).

5 Negative run
==============

``make assertion-fails-fail`` replaces two edits with edits that keep their
rule, and passes only when the check fails on both while the unedited RTL
passes. The first rewrites deselect_pending's input as ``cs & 1'b1``, which
is the same logic. The second raises chip_pass_last one chip early. The pass
then ends one chip early, and the next pass starts two cycles after
chip_pass_last, one cycle after the last chip_en. The design breaks, but not
load_between_chips, whose edit needs two chips. The base's lines are given
below, and the final revision gave the same with other run times.

::

   FAIL  deselect_after_access  workload        4.5 s  cs & 1'b1 in place of cs, the same logic (srch_sram_512x32.sv): exit 0, no assertion failed, BENCH PASS
   FAIL  load_between_chips     workload        3.7 s  chip_pass_last one chip early (srch_buf.sv): exit 1, failed: one_dwell_at_a_time, BENCH FAIL 3 errors
   PASS  control                workload        4.2 s  unedited RTL: exit 0, no assertion failed, BENCH PASS
   ASSERTION FAILS FAIL: 0 of 2 edits caught by their own assertion, unedited RTL passed 1 of 1 cases, base revision, 5 s

The check also failed, as it must, on a copy of the RTL with one edit's text
changed ("edit text found 0 times"), with one assertion renamed ("no edit
is listed for it" and "no such assertion"), on a 5 s time-out and on a
command that does not start. These trials ran on scratch copies and have no
make target.

6 Not checked
=============

No assertion was left unmet. Each assertion was seen failing on one edit in
one case, which shows that it is live and bound to the design's signals. It
does not show that every bug that breaks its rule is caught. Four rules are
reached by one case only (section 4), so a change to that case can leave the
assertion untested without any run failing.

The six immediate assertions inside always blocks (srch_cfd, srch_ssc_corr
twice, srch_psc_acc and srch_smp_if twice) have no label and are not part of
this check. The check runs in the four-state simulator only. The sign-off's
bench runs in Verilator, and no edit was run there. The sign-off's lock,
design and bench checks passed on the base at commit 125878d, with 65 s of
bench runs. They were not run on the final revision. The runs used the cases as generated for
DESP_PER_GEN = 4.
