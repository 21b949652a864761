..
   ==========================================================================
   f01_final_revision.rst : first layout and sign-off of the final revision
   ==========================================================================

=====================================================
Run f01: final revision, layout and whole sign-off
=====================================================

1 Build
=======

The final revision is the base with the patches of eco/ (RTL, model, bench),
applied by make to a copy of the tree. The copy's model writes the cases
again, and the bench reads them through ``+cases=``. The layout starts from
the base's floorplan database, with outline, macros, pins, grid and taps
unchanged, and is synthesized, placed, clocked and routed anew with the
base's hooks (plan section 12.6).

The choice of start came from a trial synthesis of the first RTL patch:
51,137 cells, of which 22,603 (44.2%) kept a base instance's name and master
(91.3% of the flops, 15.0% of the other cells). An incremental placement into
the base's placed database would have placed most cells as new ones around a
fixed remainder, so it was not tried.

2 First layout
==============

The first layout (RTL patch on the scheduler of commit 502b9aa) measured the
figures below. The floorplan check refused its utilization, because it held
both revisions to the base's band (at most 47%):

::

   FAIL  utilization 47.4% of the core less the macros (near 43%, at most 47%), 934690 um2 in 88014 cells

The outline was set for the final revision at 47% (plan section 7), so the
check now holds the final revision near 47% (46% to 48%) and the base near
43% (commit ee697a7). Its whole sign-off passed every check that finished,
frozen included (4 of 4), and stopped at the mutant check, which read the
scheduler's request entries wrongly (run record r11, section 2). The run was
ended there, and the entries were recoded in the base.

3 Layout
========

The table below gives the project's checks on both layouts of the final
revision, with the base of run r11 beside them.

================================== ============ ============ ============
Figure                             Base (r11)   First        f01
================================== ============ ============ ============
Cells at synthesis                 47,544       not kept     52,050
Utilization                        43.9%        47.4%        47.8%
Channel B density                  55.0%        54.8%        54.8%
Lower east column density          45.9%        54.2%        54.4%
Clock sinks (clk)                  18,146       19,863       19,863
Insertion delay, ss, latest        2.962 ns     3.111 ns     3.186 ns
Scan flush, four-state run         pass         pass         pass
================================== ============ ============ ============

The added logic landed in channel B and the lower east column, both well
under 65%. The floorplan check found the outline, the nine macros with their
orientations, the pins, the taps and the supply wiring equal to the base's
final layout.

.. image:: f01_routed_small.png
   :alt: Routed final revision, from make picture-route REVISION=final

4 Sign-off
==========

make signoff ran in a clean clone of commit 2dddc05 with the locked limits
beside it and ``SIGNOFF_FLAGS=--record`` (run r11 for the base). After the
base, it built the final revision from the base's floorplan, passed the
project's own checks on it and gave SIGNOFF PASS on signoff/srch_final.toml
in both modes at every corner, 129 minutes for both revisions in all:

::

   PASS  bench        15 of 15 items passed, 312 s
   PASS  equiv        6 of 6 items passed, 351 s
   PASS  slack        48 of 48 items passed, 562 s
   PASS  frozen       4 of 4 items passed, 591 s
   PASS  coverage     3 of 3 items passed, 644 s
   PASS  ir           2 of 2 items passed, 2144 s
   PASS  lvs          10 of 10 items passed, 2542 s
   PASS  mutants      2 of 2 items passed, 2683 s
   PASS  rtl          7 of 7 items passed, 3026 s
   PASS  drc          3 of 3 items passed, 3661 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srch_final: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check held the ports, pins, pin order and outline to the base's
final layout (4 of 4). The table below gives the main figures beside the
base's.

================================== ============= =============
Figure                             Base (r11)    Final (f01)
================================== ============= =============
Cells at synthesis (sign-off)      47,544        52,050
Setup slack, ss_100C_1v60          +0.215 ns     +1.242 ns
Hold slack, ff_n40C_1v95           +0.115 ns     +0.127 ns
Clock slew, tt_025C_1v80           123.8 ps      120.6 ps
Power, workload, tt_025C_1v80      96.0 mW       98.4 mW
Static IR drop                     0.29%         0.29%
Line and branch coverage           98.1%, 97.1%  98.2%, 97.4%
Mutants caught, all and control    90%, 75%      90%, 75%
Bench runs' time                   64 s          58 s
================================== ============= =============

The goals of the configuration held, the antenna-2 figures of the diversity
run among them:

::

   figures: ... bench_antenna2_false_flags=0 bench_antenna2_missed_flags=0 bench_antenna2_offset_min_db=9.19 bench_antenna2_offset_max_db=10.26

The bounds are 0, 0, at least 8.0 dB and at most 12.2 dB (plan section
12.3). The five worst setup and hold paths of each mode at each corner are
in f01_worst_paths.rst, generated from the run's timing reports. The same
eight mutations survive as in the base (numbered 2, 7, 16, 90, 93, 94, 101
and 108 here).

5 Not covered
=============

The two benches take 122 s together, against a target of 40 s, and no cut
of the final revision's runs was tried. The 30 noise draws behind the offset
bounds ran in a scratch build that make does not repeat. The hand-off views
were not part of this run's configuration. They were built afterwards from
the same layout (make handoff REVISION=final, every port within 0.00 ps of
the project's SDC) and are compared from the next whole run on. No release
run was made.
