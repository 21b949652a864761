..
   ==========================================================================
   mutants_third.rst : SLOT latch case, survivors and bench time
   ==========================================================================

==============================================================
Run record: SLOT latch case, mutant survivors and bench time
==============================================================

1 SLOT latch
============

The interface specification (section 4.1) latches SLOT, ps_pre and auto_path
at the verification result that queues a path search. The model does so, and
a new model test holds it. A round result arrives while the job queue is
full, SLOT is written, and the path search that enters later keeps the value
from before the write. That test fails on a copy of the model that takes SLOT
when the job enters the queue.

The RTL takes SLOT when the automatic path search enters the queue
(``auto_entry`` and ``slot_inc`` in the scheduler), so a WRITE between the
result and the queue entry moves the slot. The search case makes that
window. After the second round's
second verified result, six VERIFY packets hold the queue full, each taken on
its last word as a dwell leaves the queue. A WRITE of 9 to SLOT follows the
last of them, and a READ of SLOT follows the round's DONE. At the late corner
the round's last two verified results arrive before the WRITE and their path
searches enter after it, and both corners give the same reports. The case
fails on the RTL with the lines below.

.. code-block:: text

   ERROR at 23438767.348 ns: report 25 header a1070006 (expected packet 18, line 151) word 1: got c900f1de, expected 9100f1de
   ERROR at 23521831.938 ns: report 26 header a1070006 (expected packet 19, line 159) word 1: got d300782e, expected 9b00782e
   ERROR at 23521965.268 ns: report 28 header 8101000e (expected packet 21, line 169) word 1: got 0000000b, expected 00000009
   BENCH FAIL 4 errors, first: report 25 header a1070006 (expected packet 18, line 151) word 1: got c900f1de, expected 9100f1de

The two PATH reports carry slots 9 and 10 instead of 2 and 3, and SLOT reads
11 instead of 9. The fourth error is a report still on the link when the run
stopped after the errors. A probe of the scheduler in a scratch build, on a first
version of the case with its samples at 130.208 ns, showed the sequence. The
third and fourth verified results came at cycles 1,981,410 and 1,982,966 with
SLOT at 2, eight jobs queued and a VERIFY packet claiming the last entry. SLOT
became 9 at cycle 1,986,030, and the two path searches entered at cycles
1,987,580 and 1,993,807 with slots 9 and 10.

The same stimulus with eight VERIFY packets holding the queue full from after
the first verified result (first version, 130.208 ns) stops the run on the
scheduler's assertion ``auto_no_overflow`` at 26,439,506 ns. The automatic path requests wait in a buffer of two entries,
and a third verified result arrived while both were taken. The interface
specification lets the configuration link keep the queue full for as long as
it sends VERIFY packets, so that buffer can overflow in operation.

Both faults need an RTL change after freeze. The search case now opens the
window by default (``--no-slot-window`` leaves it out), so the bench fails on
the frozen RTL with the lines above until the scheduler is changed.

2 Bench time
============

2.1 Changes
-----------

No comparison and no covered scenario was dropped. The testbench and the
cases changed as follows.

* A packet can wait for an expected report instead of a sample line. Each
  PROFILE in the workload and window cases now follows its PATH report, and
  each ABORT in the config and gaps cases follows its STEP1 report. Gates in
  lines had been sized for the late corner.
* The sample stream ends once no sample is needed, because dwells and reports
  need none. The testbench waits for the late corner's time past the last
  sample plus the former 50,000 cycles. The streams are cut after they are
  generated, so the samples before the cut keep their noise.
* The search case runs its samples at 112 ns (8.9 MHz), which the interface
  specification allows (at most 9 MHz). Every other case stays at 130.208 ns,
  which the sign-off clock check needs.
* The backpressure stall runs from line 4,000 until the PROFILE and both READ
  packets wait behind it, 14,248 cycles instead of 50,000.
* The testbench waits 10,000 cycles after the last report instead of 20,000.
  That still covers a path search at four despreaders per generator.

The aborted round and the whole round cannot share a capture or a decode. A
round reaches its dwells only through its own step 1, 15 slots of step 2 and
its decode, and a SEARCH is refused (code 6) while the aborted round still
runs. The two rounds therefore take two steps 2 and two decodes. Step 2 runs
at ssc_frames 1 in both rounds already. The second round now starts its
step 1 607 lines after the SEARCH instead of 2,607.

2.2 Times
---------

The table below gives each run's simulated time and the time that the sign-off
bench check printed for it (``--only bench -j 4``).

============ ============= ============= ============= =============
Run          Before (ms)   After (ms)    Before (s)    After (s)
============ ============= ============= ============= =============
workload     1.45          1.12          1.97          1.99
search       27.36         23.53         35.06         29.60
window       2.29          1.70          3.95          2.86
frame_edge   1.66          1.26          2.36          1.31
reset_core   1.57          1.43          1.81          2.28
reset_smp    1.74          1.55          2.70          2.72
reset_both   1.12          0.93          2.25          1.60
backpressure 1.94          1.20          3.72          1.71
config       2.42          2.24          3.75          3.46
gaps         1.86          1.66          3.18          2.70
Total        43.41         36.62         61            50
============ ============= ============= ============= =============

The times of one run vary by about a tenth between checks, and two checks on
the final cases gave 53 s and 50 s in all. Run alone on an idle machine, the
search run took 41.2 s with its samples at 130.208 ns and 30.3 s at 112 ns.
The bench is still over the 40 s target, which the two rounds of the search
case alone come close to. Coverage rose to 97.77% of lines (2,408 of
2,463) and 96.76% of branches (1,136 of 1,174), from 97.69% and 96.68%.

3 Survivors
===========

The sign-off mutant check ran before and after the changes
(``signoff run signoff/srch.toml --only mutants -j 6``). The first run left
the eight survivors that the second mutant record names. Each was answered as
the table below gives.

====== ==================================== ===========================================
Mutant Change                               Outcome
====== ==================================== ===========================================
1      psc_acc state without reset          Listed: observable only by a one-cycle
                                            coincidence (3.1)
6      round_collect also true in R_WAIT    Listed: not observable, argued in the
                                            second mutant record (section 3.1)
16     Read-side reset synchronizer stage   Listed: not observable at the design (3.2)
       without reset
90     Read register also loads on writes   Listed: unit proof without an answer
                                            (3.3)
93     Queue claim for every held packet    Listed: observable only through the SLOT
                                            latch fault of section 1 (3.4)
94     Report kind reloaded inside a packet Listed: unit proof without an answer
                                            (3.3)
100    Profile write end flagged early      Listed: moves the PATH report about 40
                                            cycles earlier, which no limit bounds
106    Sort counter outside PICK            Listed: unit proof without an answer
                                            (3.3)
====== ==================================== ===========================================

3.1 Mutant 1
------------

The peak picker's state register loses its reset. After rst_n during PICK the
mutant's picker runs on through PICK and SORT and raises step1_done, which
the scheduler ignores while it is idle. Only if a SEARCH puts the scheduler
into step 1 in exactly the cycle in which that stale step1_done arrives does
the round skip its step 1. This was read from the RTL and not simulated. No
case was written, because it would rest on one cycle of alignment between a
reset and a packet.

3.2 Mutant 16
-------------

Without reset on its first stage, the read-side synchronizer of the sample
FIFO releases one clk edge early. Both FIFO pointers and the write pointer's
synchronizer are then still at zero, and the write side leaves reset only on
its second smp_clk edge, at least one smp_clk period later (over eight clk
cycles at 9 MHz). The early cycle therefore reads an empty FIFO. A proof needs the two clock domains and
a bound on their ratio, and was not made.

3.3 Unit proofs
---------------

A scratch script, not kept in the repository, wrote a mutant back into the
RTL text of its unit, built a miter of the unit and its mutant with Yosys,
and tried to prove with SymbiYosys (abc pdr) that no output differs under any
inputs from a start of zeros, as the mutant check does. The project's
equivalence tool was not tried on these sequential miters. Inputs are free except for handshakes that
the rest of srch keeps, which the script lists and assumes. A unit proof is
stronger than the design needs, so a failure at the unit does not show a
failure at the outputs of srch. The script fails on mutant 24 (the PSC
accumulator's first-slot flag stuck at 0, caught by the gaps run) with a
counterexample at step 14, as it must.

None of the three survivors was proved. The table below gives the attempts.

====== ================ ====================================================
Mutant Unit             Result
====== ================ ====================================================
106    srch_psc_acc     Undecided after 1,200 s. After signal correspondence
                        the miter still holds 612 flops, and the engine
                        unrolls the 2,564 cycles of PICK.
90     srch_sram_512x32 First a counterexample at step 3, in which the two
                        copies of the SRAM model started with different
                        contents. With the memories mapped to flops and
                        cleared, no answer within 700 s.
94     srch_sched       First a counterexample at step 7, in which the
                        transmitter took a word that the scheduler did not
                        offer. With that handshake assumed, no answer within
                        900 s (PDR at frame 17).
====== ================ ====================================================

3.4 Mutant 93
-------------

Mutant 93 lets any packet in parsing claim the last queue entry, so an
automatic path search can enter later than it would. Its reports change only
if that delay moves the path search across a WRITE of SLOT, which is the
fault of section 1. A case that catches it would pass only on the RTL with
that fault. Once SLOT is latched at the result, the mutant changes only the
order of queue entries, which section 5 of the interface specification leaves
free.

4 Runs
======

Both runs passed both bars with the same verdict for every drawn mutant, and
mutant 103 is still caught by the search run. The second run printed the
lines below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1328 s
   note: survivor 1 (all): rtl/srch_psc_acc.sv:461: u_psc_acc.state is never reset
   note: survivor 6 (all): rtl/srch_sched.sv:454: u_sched.round_state[0] stuck at 1 in 'round_state == R_QUEUE', in the logic of u_sched.round_collect (Yosys's $eq, pin A, bit 0 of 4)
   note: survivor 16 (all): rtl/srch_reset_sync.sv:16: u_smp_if.u_rd_reset_sync.stage1 is never reset

The table below compares the two runs of the check.

============================== =========== ===========
Figure                         Before      After
============================== =========== ===========
Caught over all modules        27 of 30    27 of 30
Caught in control logic        15 of 20    15 of 20
Survivors                      8           8
Cores                          6           6
Check time                     1,287 s     1,328 s
============================== =========== ===========

5 Not checked
=============

The gate-level check was not run with the new cases. No survivor was proved
equal to the RTL, and mutants 1 and 16 had no proof attempt. The SLOT window
case and its overflow variant ran on the RTL in a scratch build only, and the
sequence of each failure was read from a probe of the scheduler in that
build. The bench stays over its 40 s target.
