..
   ==========================================================================
   r18_grade_classes.rst : release 1.2 timed at 90 MHz, classes
   ==========================================================================

==================================================
Run r18: release 1.2 at 11.111 ns, failing classes
==================================================

1 Method
========

Release 1.2's routed layouts of both revisions (runs r17 and f07) were timed
at the 90 MHz grade's clock of 11.111 ns at ss_100C_1v60, with the sign-off's
extracted parasitics of that run, the 5% derates (10% on the SRAM), 0.4 ns of
setup uncertainty, propagated clocks and both crossings bounded at 11.111 ns.
The constraints are constraints/srch_func.sdc and srch_shift.sdc with the
grade's period. The command was ``make path-classes`` with CLASS_DEF and
CLASS_SPEF set to the release run's final DEF and ss SPEF of each revision
(scripts/grade_timing.tcl, scripts/path_classes.py). A class holds every
failing endpoint whose worst path starts and ends in the same pair of units.
Levels count logic cells after the launching register, buffers and inverters
apart. Wire delay is the sum of the interconnect arcs on the worst path.

2 Release 1.2 at 11.111 ns
==========================

The base fails 612 endpoints in functional mode (worst -1.601 ns, TNS
-270.9 ns) and 26 in shift mode (worst -0.888 ns). The final revision fails
448 and 26 (worst -1.677 and -0.945 ns). Hold is unchanged (+0.50 and
+0.47 ns at ss). The classes of the base in functional mode are listed below,
worst first.

========================= ========= ====== ======== ======= ============ ===== ======= =====================================
Class (start > end)       Endpoints Worst  Levels   Buffers Cells        Wires Fan-out Worst path
                                    (ns)                    (ns)         (ns)
========================= ========= ====== ======== ======= ============ ===== ======= =====================================
s_axis_* > u_cfg_rx       1         -1.601 9        5       6.504        0.023 4       s_axis_tdata[18] > s_axis_tready
m_axis_tready > u_rpt_tx  18        -1.546 12       12      6.030        0.104 12      m_axis_tready > m_axis_tdata[14]
u_ssc_corr internal       96        -1.442 16       2       11.627       0.002 5       high_low_i[0] > square_i[23]
u_psc_mf internal         38        -1.417 16       0       11.661       0.000 3       low_low_i[7] > square_i[22]
u_cfg_rx > u_sched        74        -1.250 18       15      10.197       0.068 8       in_data[2] > g_queue[6] gate
u_metrics > u_sched       56        -1.133 13       6       10.795       0.080 8       res_timing[0] > g_auto[4].entry[30]
u_sched > u_rpt_tx        1         -0.934 20       12      10.785       0.065 10      rpt_index[1] > m_axis_tdata[16]
u_metrics internal        79        -0.916 20       4       10.617       0.006 6       product[0] > work[58]
u_sched internal          15        -0.898 23       9       10.629       0.038 6       cap_hc_q[1] > shadow_phase[6]
despreaders, 8 generators 200       -0.857 14 to 16 0 to 1  10.3 to 10.6 0.005 3 to 4  g_gen[7] chip_sum_i[0] > hold_out[27]
u_energy internal         10        -0.501 14       0       10.719       0.000 3       high_low_i[0] > high_low_sum[12]
u_psc_acc internal        24        -0.291 19       7       10.313       0.026 33      acc_pos[11] > psc_wdata[6]
========================= ========= ====== ======== ======= ============ ===== ======= =====================================

In shift mode one class fails in both revisions: rst_n to the sample side's
registers (26 endpoints, recovery checks against smp_clk, bounded at
11.111 ns). Its worst path is the rst_n pin on the south edge through 14
buffers and the test bypass of the write-side reset synchronizer to
u_smp_if.in_q[2] (-0.888 ns, 3.938 ns of cells for 2 logic levels, fan-out
20). The pin stands about 2.6 mm from the sample interface on the west edge,
and in test mode the bypass sends rst_n to every register on smp_clk.

The final revision's classes are the same units. Its worst are the SSC
squarer (u_ssc_corr.high_low_q[0] to square_q[22], -1.677 ns), the report
port (-1.552 ns), the PSC squarer (-1.551 ns), the metrics unit (-1.303 ns)
and the despreaders (-1.066 to -1.265 ns). The full tables are written to
build/classes_r12_base and build/classes_r12_final (classes.txt).

Wire delay is under 0.12 ns on every worst path, so no class is set by
distance except the reset in shift mode. Every internal class is a path of
14 to 23 logic levels that synthesis and repair built for 13.333 ns.

3 Release 1.2's RTL rebuilt at 11.111 ns
========================================

To tell the classes that the netlist sets from those that the RTL sets,
release 1.2's RTL (commit 274f221) was synthesized and laid out with the
grade's constraints and the flow otherwise unchanged, in a scratch build
(``make route timing-route path-classes LAYOUT_FROM=synthesis`` at the
grade's period, base and final revision to global routing). The table below
gives the worst slack at ss from the flow's own timing.

================================= ========== ======== ==================
Build, stage                      Functional Shift    Cells at synthesis
================================= ========== ======== ==================
Base, global route                +0.10 ns   -0.37 ns 49,335
Base, detailed route (extraction) +0.26 ns   +0.03 ns
Final revision, global route      +0.63 ns   +0.37 ns
================================= ========== ======== ==================

Only three classes keep less than 0.6 ns of slack in the routed base, listed
below. Every other internal class of section 2, the squarers included, meets
the grade with more than 0.6 ns once synthesis and repair aim at 11.111 ns.

======================== ============= ====== ====== ======= ===== =======
Class                    Endpoints     Worst  Levels Buffers Cells Fan-out
                         under +0.6 ns (ns)                  (ns)
======================== ============= ====== ====== ======= ===== =======
m_axis_tready > u_rpt_tx 10            +0.328 9      7       4.134 11
s_axis_* > u_cfg_rx      1             +0.550 8      6       3.911 3
rst_n > u_smp_if (shift) 26            +0.110 2      10      3.199 16
======================== ============= ====== ====== ======= ===== =======

The stream ports keep 5.3 ns of port budget at 11.111 ns, which leaves about
5 ns for the logic behind the pin, and both ports reach up to nine levels of
logic before their first register. The reset class is set by the pin's
distance to the sample side. These three are fixed in the RTL (plan section
15). The rest is fixed by synthesis and repair at the grade's clock.

4 Not checked
=============

Hold and the fast corner were not classed, since the period does not move
them. The scratch build's slacks come from the flow's extraction, not the
sign-off's. The final revision of the scratch build was not routed.
