..
   ==========================================================================
   interface_faults.rst : interface tests on the grade's RTL
   ==========================================================================

==============================================
Run record: interface tests on the grade's RTL
==============================================

1 Tests
=======

Four cases of the 90 MHz grade alone and the configuration link testbench
check rules of the interface specification that no earlier run reached. The
cases are written by the reference model with the outcomes below, which the
model now gives.

* ABORT leaves a host capture whose first sample has arrived to complete,
  send its CAPTURE report and set BUFFER. It still drops a pending capture
  and stops a round's capture that runs.
* A VERIFY or PATH whose action is due while the job queue is full, with no
  capture valid, pending or running and no round, fails with error code 7.
* psc_slots, psc_shift and psc_excl are latched at the first sample of step
  1, and ssc_frames and ssc_shift at the first sample of step 2, for the
  round's capture as well. The model did this already.
* A CAPTURE at hc 0 accepted before the first sample after a reset starts
  with that sample. The model did this already.

The table below gives what each test drives. The cases are described in
Bussum-SRCH testbench cases at 11.111 ns (section 3) and the link testbench
in Bussum-SRCH tests (section 1).

================ ==================================================================
Test             Stimulus
================ ==================================================================
abort_capture_90 CAPTURE at TIME + 400, ABORT after 2,500 of its samples, READ of
                 STATUS 60,000 cycles later and a VERIFY, then a CAPTURE dropped by
                 ABORT while pending, a READ and a VERIFY
jobs_first_90    Nine VERIFY packets before any capture, a CAPTURE 2,000 samples
                 ahead and a READ, then the same after smp_rst_n with a PATH ninth
latch_step_90    SEARCH 2,630 samples before step 1, PSC 0x00050302 and SSC
                 0x00000902 written, SSC 0x00000301 written after STEP1, then the
                 whole round (samples at 112 ns)
capture_zero_90  CAPTURE at hc 0 before the first sample after the power-on reset,
                 rst_n and smp_rst_n
link_tb          Jobs back to back, then a malformed packet and a WRITE behind a
                 REG_DATA held on m_axis (input A), and a READ with tlast one word
                 late behind a REG_DATA on a slow m_axis (input B)
================ ==================================================================

2 Runs on the grade's RTL
=========================

The runs below were made with ``make -k interface-tests JOBS=4`` on the base
revision and with ``REVISION=final`` on the patched copy. Every run failed on
both revisions, with the same lines except the sample values of
latch_step_90, whose samples the final revision's model draws otherwise.

abort_capture_90 reads STATUS as 0 where BUFFER must be set, and the
CAPTURE report of tag 2, the capture that ran across the ABORT, never comes.
Both VERIFY packets then wait for a capture that does not come::

   ERROR at 1607789.478 ns: report 2 header 81010004 (expected packet 2, line 8) word 1: got 00000000, expected 00000008
   ERROR at 1636166.972 ns: report 3 header 81010008 (expected packet 4, line 18) word 1: got 00000000, expected 00000008
   ERROR at 2805690.780 ns: timed out 50012 cycles after the last sample: 9 of 9 packets sent, 0 of 0 events done, 3 required reports missing, first expected packet 1 (line 4, header 92020002)

jobs_first_90 holds the ninth VERIFY on its last word until the
smp_rst_n of the case's second part flushes the queue, so the READ of the
first part returns RESTART, no ERROR with code 7 comes, and in the second
part the ninth job holds the link to the end::

   ERROR at 1008584.359 ns: report 2 header 8101000b (expected packet 1, line 4) word 1: got 00000002, expected 00000000
   ERROR at 2645171.826 ns: timed out 75046 cycles after the last sample: 19 of 22 packets sent, 1 of 1 events done, 21 required reports missing, first expected packet 0 (line 1, header 82010009)

latch_step_90 computes step 1 over one slot with psc_shift 6, as PSC stood
at the SEARCH, so STEP1 differs and the round's capture starts at hc 15,360
instead of 20,480. Step 2 latches two frames and never reports within the
run::

   ERROR at 1234459.878 ns: report 1 header 90080001 (expected packet 0, line 2) word 1: got 09ff04c4, expected 00014324
   ERROR at 10782464.397 ns: report 2 header 92020001 (expected packet 1, line 11) word 1: got 00003c00, expected 00005000
   ERROR at 13342891.042 ns: timed out 214818 cycles after the last sample: 4 of 4 packets sent, 0 of 0 events done, 13 required reports missing, first expected packet 2 (line 13, header 91100001)

capture_zero_90 sends no CAPTURE report, because each capture at hc 0 waits
for the next frame::

   ERROR at 2203134.042 ns: timed out 52360 cycles after the last sample: 4 of 4 packets sent, 2 of 2 events done, 4 required reports missing, first expected packet 0 (line 1, header 92020001)

link_tb holds the WRITE on its word 2 for as long as m_axis stays low, and
the malformed READ on its word 1, which has no tlast. The jobs part passed,
with the last word of the second VERIFY taken after two cycles and the word
after each header after at most one::

   ERROR at 6977.708 ns, input A: WRITE 0x26 word 2 waited 407 cycles, at most 0 allowed
   ERROR at 10899.891 ns, input B: READ 0x29 one word long word 1 waited 202 cycles, at most 1 allowed

Each case was also run in a copy without the stimulus that meets the rule:
abort_capture_90 without the first ABORT, jobs_first_90 with eight jobs in
each part, latch_step_90 with PSC and SSC written before the SEARCH (with
the same STEP1, STEP2 and dwell words expected), and capture_zero_90 with
captures at hc 1. All four passed on the grade's RTL, so each case fails on
its rule alone. An earlier latch_step_90 that sent ABORT once STEP2 had
arrived expected the dwell in progress to report, but the RTL had not yet
dispatched one, so the case now runs the whole round.

The link testbench gave the same waits in the simulator of tools/ and in the
sign-off's. Its report checks were seen to fail on a copy that expected
error code 2 and wrote the reset value of PSC, and the model's new unit tests
fail on the model before the change.

The table below gives the wall time of each run in the bench check, with
four runs in parallel. A failing run waits 50,000 cycles past its stream.

================ ========= ==================
Run              Base      Final revision
================ ========= ==================
abort_capture_90 3.8 s     2.5 s
jobs_first_90    2.4 s     3.3 s
latch_step_90    11.6 s    11.9 s
capture_zero_90  2.6 s     2.0 s
link_tb          0.04 s    0.02 s
================ ========= ==================

The passing copy of latch_step_90 took 13.0 s, so the case will take about
as long on the mended RTL.

3 Runs on the mended RTL
========================

On the mended RTL (commit e2b20f2, with the link testbench's bounds of
interface section 3.2 as it now stands: any word without tlast at most two
cycles late) every run passed on both revisions:

::

   make interface-tests JOBS=3          bench-faults: PASS  bench  8 of 8 items passed, 22 s
                                        link-bench:   PASS  bench  5 of 5 items passed, 11 s
   make interface-tests-final JOBS=3    the same counts on the patched copy

The function check of the base (make function, lock, design, bench,
coverage and mutants with both extra benches) passed: bench 16 of 16 items,
coverage 98.0% of lines and 96.9% of branches by the design's own bench,
mutants 28 of 30 (survivors 1 and 6) and 14 of 20 in control logic
(survivors 90, 92, 97, 99, 104 and 106). Every caught mutant fell to a run
of the design's own bench.

4 Not covered
=============

* A CAPTURE whose action falls between the arrival of sample B - 1 and
  sample B is not in a case, since the model's timing corners differ by two
  sample periods in packet latency. Neither is a host CAPTURE near the
  round's own capture request, where the model stops. The capture timing
  testbench checks both at the ports (run record capture_timing), and the
  RTL disagrees with the specification on how many acceptance cycles put a
  host capture behind the round's.
* The round's own capture stopped by ABORT is covered by a unit test of the
  model only, since a case would need a step 2 of its own.
* The final revision's report FIFO read past its 18 entries is reached only
  by a scan load, which no functional run makes.
* latch_step_90 holds one step 2 of 76,800 samples and runs for over 10 s,
  which adds to the bench time that signoff/pending already carries.
