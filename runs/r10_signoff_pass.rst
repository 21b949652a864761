..
   ==========================================================================
   r10_signoff_pass.rst : whole sign-off with nothing pending
   ==========================================================================

=====================================
Run r10: whole sign-off, SIGNOFF PASS
=====================================

1 Run
=====

The layout of run r09 was signed off again on commit be90d1b, which adds the
extended search case (commit 8b8b43f), the figures recorded in run r09 and an
empty signoff/pending (``signoff run signoff/srch.toml -j 8``, 55 minutes,
both modes, every corner). Every check passed:

::

   PASS  bench        14 of 14 items passed, 61 s
   PASS  coverage     3 of 3 items passed, 243 s
   PASS  mutants      2 of 2 items passed, 2539 s
   PASS  gatesim      20 of 20 items passed, 1877 s
   PASS  rtl          7 of 7 items passed, 2729 s
           note: not a full proof: 9 of 54947 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 1924 s
   PASS  drc          3 of 3 items passed, 3114 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults

The table below gives the function figures that changed from run r09 with the
new case. The layout figures are those of run r09.

================================== ============= =============
Figure                             r09           r10
================================== ============= =============
Bench runs' time                   44 s          60 s
Line coverage                      97.7%         97.7%
Branch coverage                    96.7%         96.7%
Mutants caught, all                27 of 30      27 of 30
Mutants caught, control            14 of 20      15 of 20
================================== ============= =============

2 make signoff from a clean clone
=================================

make signoff then ran as one command in a clean clone of commit 4e60f1d, with
build/ linked to an empty folder. It synthesized the RTL, built the layout to
the GDS and ran the routed floorplan check, the insertion check, the scan
flush, the four-state run, the feed points, the routed picture and the
sign-off command, in 59 minutes and 42 seconds. The layout, the generated feed
points and the pictures came out byte for byte as committed, and the verdict
was the same. The clone had no locked limits beside it, so lock was not
applicable there.

::

   PASS  utilization 43.3% of the core less the macros (near 43%, at most 47%), 854231 um2 in 81300 cells
   SCAN PASS 8 chains flushed over 8192 cycles
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS srch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

3 Not covered
=============

The note lines of the run stand as printed: nine compare points of the rtl
check rest on random simulation, the SRAM timing views are typical only, the
drc check did not check density, and the bench's runs are over the 40 s at
which gate-level and mutant runs slow down. The scan flush, four-state run,
floorplan check and insertion check ran by make signoff's steps on the same
layout before the run (all pass).
