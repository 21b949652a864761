..
   ==========================================================================
   mutants_second.rst : aborted search round and the mutant run after it
   ==========================================================================

=============================================
Run record: mutant run with an aborted round
=============================================

1 Stimulus
==========

The first mutant record left mutants 6 and 103 to a run that aborts a search
round while it verifies. The interface specification (section 5) fixes the
outcome. The dwell in progress completes and sends its VERIFY report with the
round's tag and candidate index. The round queues no path search for that
result, so SLOT keeps its value, and it sends no further dwell report and no
DONE. Reports already owed are still sent, and a SEARCH after the ABORT starts
a new round whose DONE counts only its own verified cells.

The search case now opens with such a round. Its first dwell waits for a
CAPTURE packet that runs across the decode, so the dwell loads within a few
cycles of that capture's end at both timing corners of the model, although
their decode times differ by 4,800 cycles. ABORT arrives 60 sample periods
after the capture, while the dwell of the strong cell runs, and that cell
verifies. The report link is then held low until the second round has
decoded, so the aborted round's VERIFY report waits together with the second
round's STEP1, CAPTURE and STEP2 reports. The second round is the former
search round, moved behind the first, and keeps its checks on DONE and on the
four cells. The case grew from 105,554 to 208,104 sample lines.

2 Model
=======

The model already predicted this outcome. A new model test holds it (ABORT
during the first of two round dwells gives one VERIFY report and leaves SLOT
at 0), and that test fails on a copy of the model whose round still counts a
result that arrives after the ABORT.

Writing the case exposed a fault of the model against the interface
specification, section 3.2. The late corner executes a packet three cycles
after its last word, so a second VERIFY or PATH packet could be taken while
the queue had one free entry, and the queue then held nine jobs. An accepted
VERIFY or PATH packet now claims its entry at acceptance, and the round's jobs
respect the claim. Its model test fails on the former model with nine entries.
The other nine cases come out unchanged.

3 Outcome
=========

The table below gives the outcome for the three mutants that the first record
left open.

====== ==================================== ===========================================
Mutant Change                               Outcome
====== ==================================== ===========================================
103    round_collect stuck at 1             Caught by the search case
6      round_collect also true in R_WAIT    Not observable (section 3.1)
93     Queue claim for every held packet    Only the queue order, which is free
                                            (section 3.2)
====== ==================================== ===========================================

With mutant 103 the aborted dwell's result still counts for the round. Its
path search takes the second round's tag and the next SLOT value, so the
second round's path searches report slots one higher, its DONE counts five
verified cells and one PATH report is left over. The search case on a copy of
the RTL with the mutant applied by hand printed the lines below in the
simulator. The unchanged RTL passed all ten runs, and so did the mutant apart
from the search case.

.. code-block:: text

   ERROR at 26354347.790 ns: report 6 header a1070006 (expected packet 16, line 137) word 3: got 0081fc66, expected 0078fc5a
   ERROR at 26775843.919 ns: report 21 header 93010006 (expected packet 20, line 167) word 1: got 00000005, expected 00000004
   ERROR at 26858841.844 ns: report 22 header a1070006 matches no expected report
   BENCH FAIL 6 errors, first: report 6 header a1070006 (expected packet 16, line 137) word 3: got 0081fc66, expected 0078fc5a

3.1 Mutant 6
------------

Mutant 6 makes round_collect true in R_WAIT as well as in R_QUEUE and R_JOBS.
round_collect gates the count of round results, the count of round dwell
reports and the clearing of pending path requests. Both counts are taken when
the metrics unit writes a report into the dwell report FIFO, not when the
report leaves on m_axis, so they fall within a few cycles of a dwell's end. A
round has no dwell of its own before R_QUEUE. A dwell of an earlier round can
still run only after that round was aborted or restarted, and it ends at most
9,000 cycles after the flush (one path search at four despreaders per
generator). A new round reaches R_WAIT only after one slot of step 1 and 15
slots of step 2, which is 81,920 samples and at least 327,680 cycles at the
fastest rate at which the core takes samples. The mutant therefore changes no
output. In the new case the aborted round's report leaves m_axis while the
second round waits in R_WAIT, and the mutant passed all ten runs in the
simulator. It stays a survivor of the check.

3.2 Mutant 93
-------------

With mutant 93 any held packet with a payload claims the last queue entry, so
a round job that would fill the queue waits until the packet is taken or the
queue drains. The jobs and their reports stay the same, and only their order
in the queue can change, which the interface specification (section 5) leaves
free. The one other trace is the SLOT increment, which section 4.1 places at
the verification result, so a READ of SLOT that is itself the held packet
would return the old value. A READ is held only while the configuration
response space is full, and the specification leaves its depth open. The RTL
holds one response, and the model's corners let one and two responses wait
besides the one on the link. A version of the case with a READ of SLOT held
across the round's first result failed the model's corner check, with SLOT
read as 1 at the early corner and 0 at the late one. With more READs in
front, the RTL holds an earlier READ, and the round's job then enters in the
idle cycle before the READ of SLOT arrives (read from the RTL, not
simulated). No check was added.

4 Run
=====

The sign-off mutant check ran once on the unchanged RTL with the new cases
(``signoff run signoff/srch.toml --only mutants``, six cores, 1,205 s). It
passed both bars with eight survivors, printed as below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1205 s
   note: survivor 6 (all): rtl/srch_sched.sv:454: u_sched.round_state[0] stuck at 1 in 'round_state == R_QUEUE', in the logic of u_sched.round_collect (Yosys's $eq, pin A, bit 0 of 4)
   note: survivor 93 (control): rtl/srch_cfg_rx.sv:418: '(parse_opcode == OP_VERIFY) | (parse_opcode == OP_PATH)' stuck at 1, in the logic of u_cfg_rx.cfg_job_claim

The other survivors are 1, 16, 90, 94, 100 and 106, the same changes that the
first record argues, and mutant 103 is caught by the search run. The table
below compares the run with the two runs of the first record.

============================== =========== ============ ==========
Figure                         First run   Second run   This run
============================== =========== ============ ==========
Caught over all modules        26 of 30    27 of 30     27 of 30
Caught in control logic        14 of 20    14 of 20     15 of 20
Survivors                      10          9            8
Cores                          6           8            6
Check time                     978 s       1,001 s      1,205 s
============================== =========== ============ ==========

The sign-off bench check passes with the new cases (14 of 14 items). Its runs
took 57 s in all against 44 s before, because the search run grew from 19 s
to 34 s.

5 Not checked
=============

Mutants 6 and 93 are argued from the RTL and not proved. The gate-level and
coverage checks were not run with the new case. The bench's time is over the
40 s at which the sign-off notes that gate-level and mutant runs slow down.
The RTL takes SLOT for an automatic path search when the job enters the
queue, and with a full queue that can be later than the verification result
at which section 4.1 of the interface specification latches it. No case
writes SLOT in that window.
