..
   ==========================================================================
   design_review.rst : review findings and their coverage
   ==========================================================================

==========================
Bussum-SRCH design review
==========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements, the plan and the locked limits, and a second review of the plan
followed. The table below holds every finding, the fix or the reason for none,
and the testbench run, assertion, script or flow run that covers it. Runs are
the testbench's plusargs (``+test=NAME``).

==== ================================================ ======== ================================================ ====================================
No.  Failing case                                     Severity Fix or reason                                    Covered by
==== ================================================ ======== ================================================ ====================================
1    Path-search generators spaced 8 x DESP_PER_GEN   High     Despreader i, d takes tap DESP_PER_GEN x i + d,  Run window (positions 0, 63, 64,
     apart reach only 32 of 128 positions and read             each pass adds 8 x DESP_PER_GEN positions         127 and all 128)
     past the buffer
2    Code not restarted at the cell's frame boundary  Medium   The generator reloads X(n) and Y(0) at chip      Run frame_edge
     loses about 10.6 dB                                       38,400 - k0, passed with the load states
3    A reset of one domain alone corrupts the sample  High     Either reset clears both pointers and both       Runs reset_smp, reset_both
     FIFO                                                      synchronizers; each domain releases its own
4    Throughput measured as intervals between         Medium   Reports carry load and completion stamps; the   Run workload, assertion in
     results fails a design that meets it                      bench bounds the load gap                         srch_sched on the 8-cycle rule
5    Channel B and the east column densities          High     SSC macros in column 2, energy logic in the      Floorplan check at placement
                                                               lower east column, channel heights from
                                                               measured areas
6    Locked cell ceiling twice the estimate           High     No change: the ceiling is locked; the count is   First synthesis, per-unit counts
                                                               held to 36,000 by the sizing rule                 in runs/
7    Path-search target against the sizing range      Medium   Limit scales with DESP_PER_GEN; accepted values  Model cycle table (plan section 10),
                                                               are those whose whole passes fit (see 15)        run workload
8    Port-1 tie pins face the core edge               Medium   10 um routing clearance under a placement        Floorplan check; first global route
                                                               blockage at the outer macros
9    Insertion cap and crossing bound not locked      Medium   Own insertion script on flops and SRAM clk0      Insertion script (first clock tree);
                                                               pins; max_delay_ns = 13.333 in the               signoff crossings
                                                               configuration
10   Eight best timings filled by one multipath cell  Low      Circular exclusion zone psc_excl in the peak     Run search
                                                               picker
11   Profile RAMs full for the final revision         Low      Antenna-2 figures in the energy unit's registers Final revision's bench
12   A packet cut by a reset                          Low      Outcome on each link specified (interface 1.3)   Runs reset_core, reset_smp
13   Unit estimates low                               Low      Corrected from the first synthesis               First synthesis, per-unit counts
14   SRAM address and mask pins carry a 0.04 ns slew  Low      Max transition in the SDC, pins listed under     First sign-off electrical check
     limit no cell meets                                       [[timing.macro_pin]]
15   Path search cannot share symbols over           High     DESP_PER_GEN taken only from 4, 5, 6, 8 and 9,   Model cycle table, run workload
     despreaders, since all read one window, so                where whole passes fit the scaled limit
     values 7 and 10 to 12 miss the scaled limit
16   A seven-symbol correlation against the antenna-2 Medium   A2 from half the difference of the sign-group    Final revision (plan section 12),
     pattern keeps 1/7 of antenna 1                            means, so antenna 1 cancels                       not built yet
17   smp_rst_n alone clears FIFO flops that feed the  High     Two clk stage flops outside the sample reset;    Runs reset_smp, reset_both
     running core asynchronously                               restart through a synchronizer
18   A blocked report link either stalls dwells or    Medium   Report space reserved at dispatch; a dwell is    Run backpressure
     loses results, unspecified                                queued work only once reserved
19   Seven symbols and the delay window overflow the  High     Six whole symbols from the cell's first symbol   Runs window, frame_edge (first
     buffer for late cell timings                              boundary in the buffer                            boundary 250 to 255 chips in)
==== ================================================ ======== ================================================ ====================================

Findings 15 to 19 came from the second review. Each covering run is listed in
the testbench and in the run records, and a row stays open until its run
passes.

2 Status
========

The testbench runs that cover findings 1 to 4, 10, 12, 15 and 17 to 19 pass on
the RTL at four despreaders per generator, and the load-rule assertion in the
scheduler held in every run. Findings 5 and 6, 7 and 13 are closed by the
first placement and synthesis (run records r01 to r03). Finding 8 holds at
placement, but the tie routes are judged only at the first global route, and
findings 9 and 14 wait for the clock tree and the first whole sign-off run.
Findings 11 and 16 belong to the final revision, which is not built yet.
