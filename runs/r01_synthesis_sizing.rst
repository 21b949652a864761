..
   ==========================================================================
   r01_synthesis_sizing.rst : first synthesis at each DESP_PER_GEN
   ==========================================================================

=====================================
Run r01: first synthesis and sizing
=====================================

1 Run
=====

The whole RTL was synthesized at the slow corner (ss_100C_1v60) with the
registers kept and the clock gates instantiated, once for each value of
DESP_PER_GEN that meets the path-search limit. Scan flops are not counted
yet. The counts below exclude the nine SRAM macros.

============= ======== =========== ===========
DESP_PER_GEN  Cells    Registers   Area (um2)
============= ======== =========== ===========
4             46,879   18,006      635,591
5             48,240   18,790      664,758
6             51,088   19,574      702,236
8             55,272   21,142      764,377
9             56,699   21,926      792,060
============= ======== =========== ===========

2 Outcome
=========

Every value lies above the 36,000-cell estimate, and 4 comes nearest, so the
sizing rule sets DESP_PER_GEN to 4 and the planned size is corrected to about
47,000 cells. Each value stays under the locked ceiling of 72,000.

The units at DESP_PER_GEN 4 are listed below. The matched filter, the
despreaders and the SSC correlator are each well above their estimates.

================== ========= ======== ======== ===========
Unit               Instances Cells    Flops    Area (um2)
================== ========= ======== ======== ===========
srch_psc_mf        1         10,186   5,615    169,073
srch_despread      32        7,552    2,240    108,017
srch_ssc_corr      1         6,546    3,242    91,637
srch_sched         1         3,698    1,354    45,221
srch_metrics       1         4,155    766      41,152
srch_energy        1         2,759    1,165    38,130
srch_psc_acc       1         3,357    580      33,686
srch_rpt_tx        1         2,243    759      27,331
srch_codegen       8         1,649    544      22,631
srch_cfd           1         1,300    402      14,544
srch_cfg_rx        1         910      385      13,079
srch_buf           1         826      427      12,393
srch_smp_if        1         443      196      6,837
srch_sram_512x32   9         324      297      6,261
top                1         931      34       5,599
================== ========= ======== ======== ===========

3 Not covered
=============

The counts come from RTL that was still changing between runs, so a later
synthesis moves them by a few hundred cells. Equivalence of these netlists was
not run here; run r03 proves the netlist that the layout takes.
