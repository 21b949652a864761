..
   ==========================================================================
   capture_timing.rst : capture start against sample B and the round
   ==========================================================================

==========================================================
Run record: capture start against sample B and the round
==========================================================

1 Testbench
===========

The testbench tests/capture_tb.sv drives srch at its ports and checks two
rules of the interface specification that no case reaches. The first is the
sample at which a CAPTURE starts when its action falls between samples B - 1
and B (section 3, CAPTURE). The second is a host CAPTURE accepted near the
cycle in which a search round requests its own capture (sections 3.2 and 5).
The reference model gives no case for either. Its two timing corners differ
by two sample periods in packet latency, and it stops with "a CAPTURE packet
meets the search round's capture" wherever a host capture is pending or
running when the round's capture is due.

Both clocks are placed from absolute time and the samples run without a
gap, so the testbench knows the cycle in which each sample reaches the core.
Interface section 1.1 gives the FIFO write on the smp_clk edge after the one
that carries the sample, then two synchronizer stages and four stage
registers. The sample therefore counts at the sixth clk edge after its
write, or the seventh where the synchronizer misses an edge, and B is only
chosen where no clk edge lies within 0.5 ns of its write edge. A packet's
action falls two cycles after the cycle at whose end its last word is taken
(section 1.4). Before the capture checks, a READ of TIME whose action falls
in the cycle before a sample's arrival must return that sample's hc, and one
in the arrival cycle the hc after it.

Sample n carries I and Q drawn from n by a hash, so the power P of a CAPTURE
report shows at which sample the capture started. B is chosen where P tells
the start apart from starts up to three samples away and from the same start
a frame later.

2 Runs
======

``make capture-bench`` runs the testbench three times from
signoff/srch_faults_90.toml (signoff/srch_final_faults_90.toml with
``REVISION=final``). Each run begins with a CAPTURE at hc 0 before the first
sample after the power-on reset, which must report hc 0 and the power of
samples 0 to 4,095. The table below gives what each run drives.

====== ==========================================================================
Run    Stimulus
====== ==========================================================================
timing READs of TIME around one arrival, then a CAPTURE per offset with its action
       0, 1, 2, 3, 4 and 11 cycles before B reaches the core (11 twice: in the
       cycle of B - 1 and in the cycle after it)
round  A SEARCH with the reset settings, one slot of step 1 and one frame of
       step 2, so that the round's capture is due at S, the first slot boundary
       after step 1. A host CAPTURE for S + 100 has its last word taken 2,000
       cycles before sample S - 1 reaches the core, and in three more rounds 1
       cycle before, in the same cycle and 4 cycles after
window The same rounds with the host CAPTURE taken from 1 cycle before S - 1
       to 4 cycles after it, six rounds in all
====== ==========================================================================

A CAPTURE with its action 3 or more cycles before B must clear BUFFER in
STATUS by 32 samples after B and report B with the power of B and the 4,095
samples after it, after the last of them has arrived. With fewer than 3
cycles, BUFFER must still be set 32 samples after B, since the capture
before it stays valid while the new one is pending, and ABORT then drops the
pending capture and leaves BUFFER set.

In a round the first CAPTURE report gives the order. The host capture must
start at its own hc, or a frame later if that hc passed while the round's
capture ran, and the round's capture at S or at a later slot boundary. A
CAPTURE held on the link must be taken after the round's capture has ended,
and the order must never go back as the CAPTURE is taken later. Each round
ends with an ABORT, after which STATUS shows no round and a valid capture.
The run fails if a host capture pending 2,000 cycles before S - 1 does not
go first. The window run also fails unless exactly one acceptance cycle puts
the host capture behind the round's.

With ``+frame_wait`` the testbench waits for the capture at 0 cycles before
B and for the host capture behind the round's at the same cycle as S - 1,
each at B of the next frame, instead of dropping them with ABORT. This adds
10 ms of simulated time to each run and is not part of the target.

3 Results
=========

Both revisions gave the same outcome at every offset. The table below gives
the CAPTURE offsets of the timing run.

=============================== ======= =======================================
Action                          B       Outcome
=============================== ======= =======================================
0 cycles before B               4,290   Pending past B, dropped by ABORT
1 cycle before B                4,389   Pending past B, dropped by ABORT
2 cycles before B               4,487   Pending past B, dropped by ABORT
3 cycles before B               4,585   Starts at B
4 cycles before B               8,745   Starts at B
Cycle after B - 1 (11 before)   12,907  Starts at B
Cycle of B - 1 (11 before)      17,067  Starts at B
=============================== ======= =======================================

The next table gives the order in each round, by the cycle in which the host
CAPTURE's last word was taken.

=============================== ========================================================
CAPTURE taken                   Order
=============================== ========================================================
2,000 cycles before S - 1       Host capture first, the round's at S + 5,120
1 cycle before S - 1            Host capture first
Cycle of S - 1 to 3 after it    Round's capture at S, host CAPTURE taken on time and
                                pending behind it
4 cycles after S - 1            Held until the round's capture had ended (48,000 cycles)
=============================== ========================================================

With ``+frame_wait`` on the base, the capture at 0 cycles before B reported
B 4,290 with the power of sample 81,090, and the host capture behind the
round's started a frame after its hc. Both runs passed. They were not run on
the final revision.

The run times below are Verilator's in ``make interface-tests JOBS=3`` on the
base and ``make interface-tests-final JOBS=3``, with the three runs in
parallel. The bench check took 28 s of wall time on the base and 32 s on the
final revision, building included.

====== ======= ==============
Run    Base    Final revision
====== ======= ==============
timing 2.4 s   3.5 s
round  7.5 s   8.4 s
window 10.3 s  11.3 s
====== ======= ==============

The timing and round runs are extra benches of both grade configurations,
so coverage and mutants repeat 10 to 12 s more of runs per revision. The
three runs gave the same verdicts in the simulator of tools/ on the base.
In the same two targets the four cases and the link testbench passed on
both revisions.

4 Disagreement
==============

Section 3.2 states that a CAPTURE accepted in the cycle before a search
round requests its own capture is pending behind the round's. A CAPTURE
accepted earlier is pending at the request, which section 5 (step 3) says
makes the round's capture wait, and one accepted later meets a capture that
is pending, for which section 3.2 holds it. Whichever cycle the request
falls in, one acceptance cycle at most can put a host capture behind the
round's. The RTL of both revisions puts it there from four:

::

   window: CAPTURE -1 cycles after S - 1: HOST_FIRST
   window: CAPTURE 0 cycles after S - 1: ROUND_FIRST
   window: CAPTURE 1 cycles after S - 1: ROUND_FIRST
   window: CAPTURE 2 cycles after S - 1: ROUND_FIRST
   window: CAPTURE 3 cycles after S - 1: ROUND_FIRST
   window: CAPTURE 4 cycles after S - 1: HELD
   ERROR at 12535430.200 ns, window: 4 acceptance cycles put the host capture behind the round's, expected 1

The input is a SEARCH (opcode 0x10, reset registers) sent 48 samples before
the first sample with hc mod 5,120 = 510, then a CAPTURE (0x12) for hc S +
100 whose last word is taken in the cycle in which S - 1 reaches the core or
in one of the three after it. In each case the round's capture ran from S,
the host capture did not start in that frame, and no capture overlapped
another. The RTL was not changed. The window run stands in signoff/pending
as srch*_faults_90-capture:bench:run/part=window, so make capture-bench ends
OPEN. The fault configurations are now named after their bench variable
(srch_faults_90-capture), so that the row reaches this target alone. The
window run is left out of the extra benches, where a failing run would stop
the mutant check. To agree, either the specification must name the four
cycles or the link must hold the CAPTURE from the cycle of the request on.

5 Failing on bad input
======================

The testbench was run on two copies of the base RTL under the build folder,
outside the checkout. In the first, a host capture arms only in the cycle in
which sample B - 1 arrives, as the RTL before the mends did. The timing run
failed at every offset of 3 cycles or more, and the captures at 0 to 2
cycles and at hc 0 still passed::

   ERROR at 603238.412 ns, capture 3 cycles before B: STATUS 00000008 32 samples after B: BUFFER must be 0
   ERROR at 1140621.927 ns, capture 3 cycles before B: no report 92 with tag 0110 within 48365 cycles
   BENCH FAIL 14 errors, first: capture 3 cycles before B: STATUS 00000008 32 samples after B: BUFFER must be 0

In the second, the round's capture fires at its request while a host
capture is pending. The round run failed on the early CAPTURE::

   ERROR at 12548330.071 ns, host CAPTURE -2000 cycles after S - 1: pending host capture: order ROUND_FIRST, expected the host capture first
   BENCH FAIL 1 errors, first: host CAPTURE -2000 cycles after S - 1: pending host capture: order ROUND_FIRST, expected the host capture first

6 Not covered
=============

* A round's capture that waits for a busy bank or queued jobs while a host
  capture is pending is not driven.
* The extra cycle of a synchronizer that misses an edge cannot occur in the
  simulators, and the testbench keeps B away from such edges.
* The CAPTURE at hc 0 after smp_rst_n alone is left to capture_zero_90.
* The function check (coverage and mutants with the new extra bench) was
  not run for this record.
