..
   ==========================================================================
   bench_time.rst : bench run time, idle cuts and sample period
   ==========================================================================

=========================================================
Run record: bench run time, idle cuts and sample period
=========================================================

1 Cause
=======

The run time of the testbench in Verilator follows simulated time, because it
is spent evaluating the design on every clk cycle. Before these changes the
base revision simulated 36.75 ms over its ten runs and the final revision
40.73 ms over its eleven. The search run takes 23.65 ms in each, and its two
search rounds set almost all of it. Each round needs one PSC slot, a step 2 of
15 slots (one SSC frame, 76,800 samples) and a decode of up to 120,000
cycles, and the run record of the SLOT latch case (section 2) argues that the
two rounds cannot share a step 2. At 112 ns a step 2 alone takes 8.6 ms.

Two changes were tried and measured separately, after the first cut of the
SLOT latch case's run record. The first cuts idle time in the final revision's
own cases and in the search case of both revisions. The second runs the
sample stream at 112 ns in every case whose length the stream sets. No
comparison and no covered scenario was dropped, and every run still ended on
BENCH PASS. Neither change was taken into the cases (section 5).

2 Idle cuts
===========

2.1 Changes
-----------

The cases changed as follows.

* search: the report link is released 20 lines after the late corner's
  second decode instead of 150. At the late corner, and in the RTL as its
  shorter run shows, the second round's dwells wait for the link once the
  dwell report FIFO is full, so the rest of the run moves 130 lines (14.6 us)
  earlier. The aborted round's VERIFY report still leaves after the second
  STEP2 at both corners.
* diversity (final revision): the stream ends 20 samples after the READ
  that follows the threshold pair's packets, instead of running on for two
  late path searches. No capture reads those samples, so every expected
  report is unchanged.
* reset_core (final revision): the noiseless pilot is captured from n = 60
  instead of n = 200. Its PATH reports still give E2sum 0 and the second is
  still cut by rst_n after its header at both corners.

2.2 Stretches left in place
---------------------------

The second search round starts its step 1 at the first chip position 0
after its SEARCH, at n = 102,910, 609 lines after the SEARCH. The chip
position 0 before it is at n = 97,790, ahead of the first round's STEP2 at
either corner (n = 101,263 at the early corner), and a SEARCH is refused
while that round runs. No order of the packets can therefore start the
second round one slot earlier. Each round also waits from the end of its
step 1 to the next slot boundary, where its step 2 starts.

The 10,000 cycles after the last report were kept. They cover a path search
at four despreaders per generator (9,000 cycles at the throughput limit), so
that a report sent late by a faulty design is still seen.

The three captures of the diversity case stay at n = 200, 9,200 and 17,315.
The second and third start about 300 lines after the late corner's path
searches on the capture before them, and a capture that moves changes the
cells' timings and the captured noise, on which the antenna-2 figures rest.

2.3 Times
---------

The tables below give each run's simulated time and the wall time that the
run's log printed, before and after the change, from two bench checks run back
to back (``signoff run signoff/srch.toml --only bench -j 4`` on the base,
``--only lock,design,bench`` on the final revision's patched copy). The
machine was loaded by another long run, and the wall times of one run vary
by up to a quarter between checks (search: 37.2 s before and 30.8 s after,
for 14 us less). The simulated times are exact.

The base revision gave the following.

============ ============= ============= ============= =============
Run          Before (ms)   After (ms)    Before (s)    After (s)
============ ============= ============= ============= =============
workload     1.116         1.116         1.95          1.68
search       23.655        23.641        37.20         30.78
window       1.698         1.698         2.45          2.69
frame_edge   1.260         1.260         1.65          2.16
reset_core   1.431         1.431         1.62          2.27
reset_smp    1.552         1.552         2.63          2.15
reset_both   0.935         0.935         1.45          1.70
backpressure 1.200         1.200         1.91          1.67
config       2.236         2.236         4.23          3.80
gaps         1.663         1.663         2.67          2.30
Total        36.747        36.732        57.8          51.2
============ ============= ============= ============= =============

The final revision gave the following.

============ ============= ============= ============= =============
Run          Before (ms)   After (ms)    Before (s)    After (s)
============ ============= ============= ============= =============
workload     1.111         1.111         1.90          2.06
diversity    3.182         3.102         4.65          5.00
search       23.655        23.641        38.03         30.16
window       1.698         1.698         2.31          2.61
frame_edge   1.260         1.260         1.67          2.58
reset_core   2.239         2.221         3.72          2.85
reset_smp    1.552         1.552         2.56          1.89
reset_both   0.935         0.935         1.18          1.86
backpressure 1.200         1.200         2.56          1.82
config       2.236         2.236         3.52          3.07
gaps         1.663         1.663         2.25          2.36
Total        40.732        40.619        64.3          56.3
============ ============= ============= ============= =============

The cut saves 0.015 ms in the base and 0.113 ms in the final revision. The
idle time that was left in these cases is small next to the late corner's
margins, which every line gate must keep.

3 Sample period
===============

3.1 Changes
-----------

The interface specification (section 1.1) takes samples at up to 9 MHz, and
the search case already ran at 112 ns (8.9 MHz). The trial ran six more cases
smp_clk at 112 ns: window, frame_edge, reset_core, backpressure, config and
gaps. The bench reads the period from each case, so it was not changed.

* window, frame_edge and gaps keep their samples, because each stream is
  drawn to its former length before it is cut. Only the period changed.
* backpressure, config and reset_core had waits sized in clk cycles and
  converted to lines at 130.208 ns (the late dwell in lines, the late pick
  and the stall). The trial converted these at the case's period, which moves
  chunk boundaries, so their noise and expected reports were written again.
* The trial placed reset_core's rst_n about 30 cycles after the end of the
  400-cycle stall that holds the PROFILE report (52 lines after the stall
  starts at 112 ns, against 44 lines at 130.208 ns), so that the reset still
  meets the report on the link after the stall. At 44 lines and 112 ns it
  would have come inside the stall.
* In the final revision, reset_core's third stall and reset, which cut a PATH
  report after its header, are converted at the case's period as well.

Four cases kept the nominal 130.208 ns, which the sign-off clock check also
needs from at least one run.

============ ================================================================
Case         Reason for the nominal period
============ ================================================================
workload     Gives the throughput figures and the switching activity of the
             power check at the operating rate
reset_smp    Holds smp_rst_n for two periods, the 260.4 ns that the interface
             specification states as its minimum (section 1.2)
reset_both   Steps rst_n and smp_rst_n through clk phases 0 to 9 of one
             nominal sample period (9.77 clk cycles)
diversity    Its antenna-2 figures rest on its samples, and at 112 ns its
             second capture at n = 9,200 would start while the late corner's
             five path searches still hold the bank
============ ================================================================

3.2 Times
---------

The tables below give the same figures for this change, again from two
checks run back to back. The backpressure run before the change took 9.09 s
in the base check, about five times its usual time, which inflates the base's
total before the change.

The base revision gave the following.

============ ============= ============= ============= =============
Run          Before (ms)   After (ms)    Before (s)    After (s)
============ ============= ============= ============= =============
workload     1.116         1.116         1.11          1.40
search       23.641        23.641        30.69         32.30
window       1.698         1.620         3.04          2.14
frame_edge   1.260         1.182         2.39          1.36
reset_core   1.431         1.272         1.53          1.55
reset_smp    1.552         1.552         2.40          2.57
reset_both   0.935         0.935         1.35          1.29
backpressure 1.200         1.117         9.09          1.73
config       2.236         1.947         2.93          3.03
gaps         1.663         1.454         2.48          1.94
Total        36.732        35.836        57.0          49.3
============ ============= ============= ============= =============

The final revision gave the following.

============ ============= ============= ============= =============
Run          Before (ms)   After (ms)    Before (s)    After (s)
============ ============= ============= ============= =============
workload     1.111         1.111         2.45          1.73
diversity    3.102         3.102         5.47          5.66
search       23.641        23.641        37.41         34.02
window       1.698         1.620         2.29          2.63
frame_edge   1.260         1.182         2.66          1.61
reset_core   2.221         1.985         3.37          3.65
reset_smp    1.552         1.552         2.05          2.32
reset_both   0.935         0.935         1.32          1.67
backpressure 1.200         1.117         1.86          1.52
config       2.236         1.947         3.74          2.81
gaps         1.663         1.454         2.68          1.97
Total        40.619        39.646        65.3          59.6
============ ============= ============= ============= =============

The faster stream saves 0.90 ms in the base and 0.97 ms in the final
revision, 2.4% of each. A capture of 4,096 samples becomes 75 us shorter, and
the rounds of config and gaps gain most. Dwells, decodes and the tails are
counted in clk cycles and do not change.

4 Figures
=========

Every FIGURE line stayed as it was. The checks after both changes printed
the lines below.

.. code-block:: text

   figures: bench_group_cycles=1615 bench_path_cycles=6565 bench_desp_per_gen=4
   figures: bench_group_cycles=1615 bench_path_cycles=6566 bench_desp_per_gen=4 bench_antenna2_false_flags=0 bench_antenna2_missed_flags=0 bench_antenna2_offset_min_db=9.19 bench_antenna2_offset_max_db=10.26

The workload and diversity cases, which give these figures, were not
changed by the sample period, and the diversity case's expected reports are
the same as before the idle cut.

5 Result
========

Neither change was kept. Together they save 2.6% of simulated time, which
the wall times of a loaded machine cannot resolve, and the second rewrites the
noise and expected reports of three cases on which the mutant check was not
run again. The cases stay as the whole sign-off runs r11 and f01 and release
1.0 ran them, and the bench time stays an open item in signoff/pending with
the figures of those runs.

Together the two changes take the base from 36.75 ms to 35.84 ms and the
final revision from 40.73 ms to 39.65 ms of simulated time, 2.6% of the
77.48 ms of both benches. The target of 40 s for both benches stays out of
reach. The two search runs alone simulate 47.3 ms and take 60 s to 75 s on
this machine, and the search case is at the fewest slots and frames that the
interface specification allows.

Both revisions were then checked four more times each, before and after both
changes in the order before, after, after, before. The table below gives the
sum of the runs' wall times (rtl_simulation_s) of each check. The load
average rose from 9 to 15 on 15 cores during these checks, and the spread of
one revision's checks (40 s to 49 s for the base, 53 s to 65 s for the final
revision) is several times the 2.6% that the changes save.

============== ============= ============= ============= =============
Check pair     Base before   Base after    Final before  Final after
============== ============= ============= ============= =============
First          48.5 s        48.5 s        52.9 s        56.6 s
Second         49.3 s        39.9 s        54.3 s        64.9 s
============== ============= ============= ============= =============

The coverage check gave the same figures before and after both changes, with
the same uncovered points. The base reaches 98.08% of lines (2,404 of 2,451)
and 97.09% of branches (1,135 of 1,169), and the final revision 98.24% and
97.39%.

6 Not checked
=============

The mutant check and the gate-level check were not run on the new cases, and
neither was the power check, whose workload run did not change. The wall
times come from a loaded machine, on which a change of a few percent cannot
be resolved, and the instruction counters that would resolve it are not
available here.
