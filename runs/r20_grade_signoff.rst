..
   ==========================================================================
   r20_grade_signoff.rst : 90 MHz grade of both revisions, sign-off
   ==========================================================================

==================================================
Runs r20 and f08: the 90 MHz grade, both revisions
==================================================

1 Build
=======

Both revisions were built from synthesis at 11.111 ns in release 1.2's
outline, with the RTL of the grade (stream links registered at the pins,
every clock gate's test enable on scan_en, the sample FIFO's test-mode
reset bypass on each side's own pin) and the flow of run record r19 (leaf
clusters of 30 sinks and 120 um, leaves at 150 ps, wire-length-driven
placement from a start in each unit's region). The final revision was built
from the base's floorplan with the patches of eco/. The table below gives
the project's own checks on the routed layouts, with the flow's extraction
for timing.

======================================== ================ ================
Check                                    Base (r20)       Final (f08)
======================================== ================ ================
Cells at synthesis                       49,267           54,174
Utilization of the core less the macros  44.9% (pass)     48.8% (fails the
                                                          46 to 48% band)
Channel B, lower east column density     56.5%, 48.8%     57.1%, 55.5%
Setup at ss, functional and shift        +0.63, +1.36 ns  +0.80, +1.57 ns
Hold at ff                               +0.12 ns         +0.08 ns
Endpoints failing (make path-classes)    0                0
Worst SRAM read, half period at ss       +3.20 ns         +3.35 ns
Clock buffers (tree step)                1,988            1,846
Insertion at ss, latest and spread       3.092, 0.373 ns  3.412, 0.425 ns
Scan flush (make scan-shift)             8 chains pass    8 chains pass
Scan capture (make scan-capture)         fault in 24 bits fault in 41 bits
Four-state run                           BENCH PASS       BENCH PASS
Equivalence points (routed netlist)      5 of 5 proved    7 of 7 proved
Pins against release 1.2 (pin-check)     equal            equal
======================================== ================ ================

The final revision's utilization fails the floorplan check's band, which
the outline's derivation at 75 MHz set (plan section 7). Timing repair at
11.111 ns and the tree at 150 ps added area in both revisions: the base rose
from 44.1% in run r15 to 44.9%, the final revision from 47.7% to 48.8%. The
densest regions stay under the 65% of the plan, and the layout routed with
no violation. The final revision's insertion misses the plan's 3.2 ns
target and meets the 3.5 ns limit.

2 Sign-off
==========

Each revision's sign-off ran once with ``--record``, which wrote its level's
rows of runs/signoff.csv (srch_90 and srch_final_90), after the floorplan
and insertion checks, the scan flush, the four-state run, the feed points,
the picture and the hand-off views of the same layout. The runs ended as
follows.

::

   $ signoff run signoff/srch_90.toml -j 8 --record --out build/signoff/full
   PASS  slack        48 of 48 items passed, 406 s
   PASS  clocks       16 of 16 items passed, 849 s
   PASS  power        4 of 4 items passed, 918 s
   PASS  mutants      2 of 2 items passed, 2030 s
   PASS  drc          3 of 3 items passed, 2174 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=80.698 period_ns=11.111 setup_slack_ns=0.59831 hold_slack_ns=0.12254
   SIGNOFF PASS srch_90: 30 passed; not applicable: frozen, levels, faults, record

The final revision's first sign-off on the routed layout failed one check,
electrical: an o22ai_1 of the report unit (u_rpt_tx._2809_) drove a
repair inverter inv_12 with 0.985 ns of slew at ss, against 0.75 ns, in both
modes. The flow's own timing of the extracted route had shown the same pin,
and the repair before detailed routing had not. The slew stage after
detailed routing (flow/slew_eco.tcl) now sizes such drivers up on the routed
database: it took the cell to o22ai_2, routed its nets again with no routing
violation, and found no slew left. The base had no such pin and its layout
is unchanged by the stage. The final revision was then built again through
fill, views and sign-off.

::

   $ signoff run signoff/srch_final_90.toml -j 10 --record --out build/signoff/final_full
   FAIL  electrical   17 of 19 items passed, 701 s
           fail slew/func/ss_100C_1v60: 4 pins over; worst rebuffer11807/A 0.9848 ns (at most 0.75), u_rpt_tx._2809_/Y 0.9848 ns (at most 0.75)
   SIGNOFF FAIL srch_final_90 (not signed off): 29 passed; failed: electrical; not applicable: frozen, levels, faults, record

   SLEW ECO u_rpt_tx._2809_ sky130_fd_sc_hd__o22ai_1 to sky130_fd_sc_hd__o22ai_2
   SLEW ECO 1 drivers sized, no slew violation left

The second sign-off failed electrical again, on one net that the flow's
extraction gave 0.68 ns and the sign-off's 0.783 ns (u_sched._5073_/B and
u_sched._4607_/A1, both modes). The stage now holds every pin to 0.625 ns,
the limit less a fifth. Run on the routed database of the first change, it
sized two repair buffers up (load_slew2901 buf_8 to buf_12, load_slew3442
buf_4 to buf_8), again with no routing violation. Run f08's layout therefore
took the stage twice, at 0.75 and at 0.625 ns; a build from synthesis takes
it once, at 0.625 ns, and sizes the three drivers in one pass.

::

   FAIL  electrical   17 of 19 items passed, 878 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst u_sched._5073_/B 0.7826 ns (at most 0.75), u_sched._4607_/A1 0.7825 ns (at most 0.75)

The third sign-off of the final revision ended as follows.

::

   $ signoff run signoff/srch_final_90.toml -j 10 --record --out build/signoff/final_full
   ...
   PASS  electrical   19 of 19 items passed, 356 s
   PASS  power        4 of 4 items passed, 1067 s
   PASS  mutants      2 of 2 items passed, 1904 s
   PASS  drc          3 of 3 items passed, 2507 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srch_final_90: 30 passed; not applicable: frozen, levels, faults, record

3 Worst paths and power
=======================

The base's worst setup path at ss is in the matched filter (u_psc_mf), and
no stream port is among the worst endpoints. The SRAM read paths keep
+3.20 ns (base) and +3.35 ns (final revision) of their half period.
Clock-pin slew at the typical corner is 102.5 ps in the base (at most
150 ps). The table below gives the base's power by part against release
1.2's, from scripts/power_table.py on the two runs' power/instances.tsv.

============= ============ ============ ============ ============
Part          Base (r17)   Base (r20)   Cells (r17)  Cells (r20)
============= ============ ============ ============ ============
SRAMs         28.18 mW     28.27 mW     9            9
Sequential    25.65 mW     30.81 mW     18,246       18,357
Clock gates   0.43 mW      0.50 mW      156          156
Clock tree    14.53 mW     18.74 mW     1,201        1,995
Combinational 2.15 mW      2.38 mW      214,171      211,802
Total         70.93 mW     80.70 mW
============= ============ ============ ============ ============

The parts that toggle with clk rose by 1.20 (sequential) and 1.29 (tree)
against release 1.2, the tree also by its 66% more buffers at 150 ps, and
the base lands 1.0 mW over the plan's estimate of 79.7 mW (plan section
14.5), 9.9 mW under its goal.

The table below gives the final revision's power by part against release
1.2's, from the same script.

============= ================ ================ =================== ===================
Part          Final (f07) (mW) Final (f08) (mW) Final (f07) (cells) Final (f08) (cells)
============= ================ ================ =================== ===================
sram          28.18            28.27            9                   9
sequential    27.42            32.85            19963               20074
clock gates   0.44             0.52             159                 159
clock tree    15.77            20.11            1875                1853
combinational 2.12             2.44             212933              210246
total         73.93            84.19            234939              232341
============= ================ ================ =================== ===================


4 Not checked
=============

No ``--release`` run was made. The utilization miss of the final revision
stands (plan section 7 band). The trees were not compared with a tree built
before placement.
