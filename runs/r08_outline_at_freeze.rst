..
   ==========================================================================
   r08_outline_at_freeze.rst : first outline derived at RTL freeze
   ==========================================================================

=====================================
Run r08: outline at RTL freeze
=====================================

1 Change
========

The RTL was frozen at commit 5f013b4, whose only change packs the peak
picker's candidate list (the sign-off RTL comparison of run r07 found no
partner for its registers). Synthesis then counted 46,664 cells and
635,940 um2. The outline was derived from the routed standard-cell area of
run r07 (851,218 um2) plus 8% for the final revision at 47%: a core of 5,851
sites by 617 rows (2,691.46 x 1,678.24 um), with channel B widened to the same
204.5 um as channel A. The flow ran from the floorplan to the GDS in 3 minutes
and 9 seconds on eight threads.

2 Result
========

The floorplan check, timing with the platform's extraction rules and the
insertion check were run on the routed layout:

::

   PASS  utilization 43.7% of the core less the macros (near 43%, at most 47%), 855105 um2 in 83031 cells
   ss_100C_1v60_srch_func: tns max 0.00 wns max 0.00 worst slack max 0.81 worst slack min 0.49
   ff_n40C_1v95_srch_func: tns max 0.00 wns max 0.00 worst slack max 4.91 worst slack min 0.12
   PASS  ss_100C_1v60  srch_func clk  17908 sinks  earliest  2.984  latest  3.255  spread  0.272  sram 3.007-3.153

Two figures missed the plan. The routed base grew by 3,887 um2 over run r07,
so the final revision would reach 47.2% in this outline. The clock tree took
2,745 buffers in 12 to 15 levels (r07 had 1,740 in 10 to 13), and the routed
insertion delay of 3.26 ns was over the base's 3.0 ns target.

3 Cause and fix
===============

The tree builder's leaves aimed at the libraries' 163 ps of clock slew, which
the builder's log names as the bound on every leaf. The leaves drove four to
six sinks on average, so the tree needed two more levels. Trial trees on the placed database of this run gave
the latencies below (tree builder's estimate, placement wires). Larger
clock buffers in the trunk made the tree slower, and a cap of 16 sinks a leaf
changed nothing.

================================== ========= ============= ===================
Leaf aim                           Buffers   Levels        Latency, ss (ns)
================================== ========= ============= ===================
163 ps (libraries)                 2,745     12 to 15      3.01 to 3.09
180 ps                             1,341     10 to 14      2.75 to 2.84
200 ps                             1,410     12 to 16      3.14 to 3.25
240 ps                             1,088     8 to 12       2.68 to 2.74
================================== ========= ============= ===================

The builder does not respond smoothly to the aim. 180 ps was taken, since
sign-off caps the clock-pin slew at 150 ps at the typical corner and slews there
are about 1.6 times shorter than at the slow corner, so 240 ps would leave
almost nothing. The outline was derived again from this run's area (run r09).

4 Not covered
=============

No sign-off check was run on this layout. The trial trees were not routed.
