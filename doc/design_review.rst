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

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 1
     - Path-search generators spaced 8 x DESP_PER_GEN apart reach only 32 of 128 positions and read past the buffer
     - High
     - Despreader i, d takes tap DESP_PER_GEN x i + d, each pass adds 8 x DESP_PER_GEN positions
     - Run window (positions 0, 63, 64, 127 and all 128)
   * - 2
     - Code not restarted at the cell's frame boundary loses about 10.6 dB
     - Medium
     - The generator reloads X(n) and Y(0) at chip 38,400 - k0, passed with the load states
     - Run frame_edge
   * - 3
     - A reset of one domain alone corrupts the sample FIFO
     - High
     - Either reset clears both pointers and both synchronizers; each domain releases its own
     - Runs reset_smp, reset_both
   * - 4
     - Throughput measured as intervals between results fails a design that meets it
     - Medium
     - Reports carry load and completion stamps; the   R bench bounds the load gap
     - un workload, assertion in srch_sched on the 8-cycle rule
   * - 5
     - Channel B and the east column densities
     - High
     - SSC macros in column 2, energy logic in the lower east column, channel heights from measured areas
     - Floorplan check at placement
   * - 6
     - Locked cell ceiling twice the estimate
     - High
     - No change: the ceiling is locked; the count is held to 36,000 by the sizing rule
     - First synthesis, per-unit counts in runs/
   * - 7
     - Path-search target against the sizing range
     - Medium
     - Limit scales with DESP_PER_GEN; accepted values are those whose whole passes fit (see 15)
     - Model cycle table (plan section 10), run workload
   * - 8
     - Port-1 tie pins face the core edge
     - Medium
     - 10 um routing clearance under a placement blockage at the outer macros
     - Floorplan check; first global route
   * - 9
     - Insertion cap and crossing bound not locked
     - Medium
     - Own insertion script on flops and SRAM clk0 pins; max_delay_ns = 13.333 in the configuration
     - Insertion script (first clock tree); signoff crossings
   * - 10
     - Eight best timings filled by one multipath cell
     - Low
     - Circular exclusion zone psc_excl in the peak picker
     - Run search
   * - 11
     - Profile RAMs full for the final revision
     - Low
     - Antenna-2 figures in the energy unit's registers
     - Final revision's bench
   * - 12
     - A packet cut by a reset
     - Low
     - Outcome on each link specified (interface 1.3)
     - Runs reset_core, reset_smp
   * - 13
     - Unit estimates low
     - Low
     - Corrected from the first synthesis
     - First synthesis, per-unit counts
   * - 14
     - SRAM address and mask pins carry a 0.04 ns slew limit no cell meets
     - Low
     - Max transition in the SDC, pins listed under [[timing.macro_pin]]
     - First sign-off electrical check
   * - 15
     - Path search cannot share symbols over despreaders, since all read one window, so values 7 and 10 to 12 miss the scaled limit
     - High
     - DESP_PER_GEN taken only from 4, 5, 6, 8 and 9, where whole passes fit the scaled limit
     - Model cycle table, run workload
   * - 16
     - A seven-symbol correlation against the antenna-2 pattern keeps 1/7 of antenna 1
     - Medium
     - A2 from half the difference of the sign-group means, so antenna 1 cancels
     - Final revision's run diversity (antenna 1 alone gives no flag); model tests
   * - 17
     - smp_rst_n alone clears FIFO flops that feed the running core asynchronously
     - High
     - Two clk stage flops outside the sample reset; restart through a synchronizer
     - Runs reset_smp, reset_both
   * - 18
     - A blocked report link either stalls dwells or loses results, unspecified
     - Medium
     - Report space reserved at dispatch; a dwell is queued work only once reserved
     - Run backpressure
   * - 19
     - Seven symbols and the delay window overflow the buffer for late cell timings
     - High
     - Six whole symbols from the cell's first symbol boundary in the buffer
     - Runs window, frame_edge (first boundary 250 to 255 chips in)
   * - 20
     - Antenna-2 figures from the strongest path alone read 4.8 dB low for three equal paths, where the path Ec/Io sums every detected path
     - Medium
     - E2 is added up over the detected paths (E2sum), and the flag threshold scales with their number (plan section 12.3)
     - Final revision's runs diversity and workload (cells with several paths)
   * - 21
     - The flag compare on the shifted noise floor N_P raises the false-alarm rate up to fourteen times at low input power (N_P of 1 for 2.0)
     - Low
     - The flag compares 16,384 x E2sum with div_thr x npath x 3 P exactly
     - Final revision's run diversity (threshold at equality and one below); model tests
   * - 22
     - The profile and path Ec/Io of a diversity cell carry a cross term of the two antennas, so they move with the carrier phase
     - Low
     - Stated in plan section 12.3; no antenna-1 figure is derived from them
     - Final revision's run diversity (four relative phases)
   * - 23
     - A strongest-position tracker would take positions of 128 and above and depend on the drain order
     - Low
     - The sum over detected paths has no tracker, and positions of 128 and above never count
     - Final revision's model tests; runs window and diversity
   * - 24
     - The added path-search cycles were not given as a number
     - Low
     - One cycle to the completion stamp at DESP_PER_GEN 4 (6,565 to 6,566), given in plan section 12.5
     - Final revision's run workload (FIGURE path_cycles)
   * - 25
     - Register reads of BUILD and VER and the cycle stamps differ between the revisions, against "every other report is the same"
     - Low
     - Wording corrected in plan section 12.4
     - Final revision's run config (BUILD and VER read back)
   * - 26
     - A receiver cannot tell a PATH report cut by rst_n from a whole one followed by another packet
     - Low
     - No change: interface section 1.3 requires the receiver to drop a report that rst_n cut, in both revisions
     - Final revision's run reset_core (a PATH report cut after its header)
   * - 27
     - A macro whose clock stops after an access keeps csb0 registered low, so its word line stays on while it is idle, and an unused macro is never deselected after power-up
     - High
     - The macro's gate is also open in the cycle after each access, and throughout reset (deselect_pending resets high), so that it registers csb0 high before clk0 stops (plan section 13.4)
     - Every bench run passes with the change (run record r13); the reviewer's scratch monitor showed no selected stop after the fix; the assertion deselect_after_access fails in every base run with deselect_pending stuck at 0 (run record assertion_fails)
   * - 28
     - Port 1 (clk1 tied low, csb1 tied high) never registers its select, which may power up on
     - Medium
     - clk1 is tied high. The macro's netlist (control_logic_r) enables the port-1 word line and sense amplifier through clk1 low AND the registered select, so both stay off whatever the select register holds (plan section 4). In the RTL since commit a535415; in the layouts of release 1.2 by a metal change of release 1.1's, which moves each clk1 from its tie's LO output to a HI one (integration notes section 2.2). Closed by runs r16 and f06 and release 1.2
     - make check-ties (99 port-1 pins on tie nets, routed) and the whole sign-off of both revisions after the RTL change (runs r15 and f05); for the metal change, make metal-eco's report (9 clk1 pins on HI outputs in each revision), the sign-off's frozen, equivalence, gate-level, LVS and DRC checks on both changed layouts, make compare-cells and make metal-eco-fails (run record r16); no simulation model shows the word line
   * - 29
     - The SRAM saving rests on a Liberty view that gives an idle clk0 edge the same power as a read or write
     - Medium
     - The SRAM figures are stated as estimates on that view (plan section 13, integration notes section 8)
     - Document only
   * - 30
     - With test_mode as every gate's test enable, the logic that feeds only a gate's enable is not observed in capture
     - Medium
     - Closed in the 90 MHz grade: every gate's test enable is scan_en, so capture runs the functional enables (plan section 14.6)
     - make scan-capture on the routed base (a stuck hold-gate enable shows in 24 bits), make scan-capture-fails on release 1.2's netlist
   * - 31
     - The symbol sums had lost their own load condition, so an enable wider than chip_valid changed the sums
     - Low
     - The sums keep else if (chip_valid) and the hold register else if (drain_shift) behind their gates
     - Bench runs with narrower enables fail (run record r13); the reviewer's wider-enable trials on the old RTL failed workload, window and gaps
   * - 32
     - A gate that closes in the cycle after a read, back-to-back accesses, and a write followed by a read of the same address
     - None
     - The read register keeps its own gate on read_pending, so it loads in the cycle after each read whatever cs does then
     - All bench runs; the reviewer's unit bench (68,578 cycles, 0 mismatches against the wrapper of release 1.0)
   * - 33
     - First and last chip of a dwell, and a pass that starts while the previous drain runs
     - None
     - No change: the sums clear at symbol_done, also in the cycle after the last chip, when chip_en is low
     - Runs workload, window and gaps
   * - 34
     - Back-pressure on m_axis while dwells and drains run
     - None
     - No change: report space is reserved before a dwell starts, and no gated register is read during a stall
     - Run backpressure
   * - 35
     - A reset in mid-transfer, and the cycle after each reset ends
     - Low
     - No change: every gated register is loaded before it is read after reset, and the gate enables come from flops that reset asynchronously
     - Runs reset_core, reset_smp and reset_both
   * - 36
     - Clock tree, insertion and sign-off of the gated design were not recorded
     - Medium
     - Run record r13, plan sections 8 and 13.5, and the whole sign-off of both revisions
     - Run record r13 and the release 1.1 run
   * - 37
     - Report link with m_axis_tready toggling every cycle, back-to-back packets and a word held across the skid register
     - None
     - No change: order, tlast and held words were right in a unit bench of 60 words, one word a cycle with tready high
     - Assertions held_word_stable and slice_no_overflow in every run; no case toggles tready every cycle (open)
   * - 38
     - A header followed at once by its body while the job queue is full
     - None
     - No change: no last word was taken while the queue was full, and 40 of 40 VERIFY ran in tag order; each header costs one tready cycle while a resource is taken (interface section 3.2)
     - Runs config_90 and workload_90, assertion no_accept_when_full
   * - 39
     - WRITE followed by READ or SEARCH after the extra cycle of the configuration link
     - None
     - No change: both paths moved by one cycle
     - Runs config_90 and config (make bench-locked)
   * - 40
     - New logic on paths that failed at 11.111 ns (cfg_job_claim into the queue gates, the skid mux on u_sched to u_rpt_tx)
     - Low
     - No change once measured
     - make path-classes on both revisions' routed layouts (run r20)
   * - 41
     - An SRAM's clock gate stopping clk0 after a selected edge when shift ends, now that its test enable is scan_en
     - Low
     - Test mode only: patterns must load deselect_pending with 1; the RTL keeps scan_en on all gates
     - Open: no assertion in the scan capture bench
   * - 42
     - The scan_en edge to the gates' test enables is timed in no mode (no capture SDC)
     - Low
     - The tester must let scan_en settle for a shift period before the capture edge
     - Open
   * - 43
     - Reset bypass with each FIFO side on its own pin in test mode; rst_n still clears the write side's synchronizer stages
     - Low
     - No change: functional mode is as before; that path keeps +1.36 ns in the routed base
     - Sign-off timing and crossings of srch_90 and srch_final_90
   * - 44
     - Insertion against the 3.2 ns target and 3.5 ns limit, with the tree moving with the placement
     - Medium
     - Leaves at 150 ps; the base meets the target, the final revision does not (3.41 ns)
     - make check-insertion (runs r20 and f08), run record r19
   * - 45
     - Power scaled by 1.2 over a run whose sample-paced part takes more cycles, and a larger tree
     - Low
     - No change: scaling every part by 1.2 is an upper bound, and the margin is about 10 mW
     - Power check of srch_90 and srch_final_90
   * - 46
     - SRAM read in half a period rests on a typical view and a 50% duty cycle
     - Low
     - Duty cycle stated in plan section 14.4
     - make path-classes (SRAM read file), runs r20 and f08
   * - 47
     - Interface section 6.6 called the order between reports of different sources free
     - Low
     - Reworded: the priority applies among the sources ready when the next report is chosen
     - Testbench matches reports by header; order between sources not checked
   * - 48
     - Documents gave test_mode as the gates' test enable, 13.333 ns and 180 ps leaves
     - Low
     - Plan sections 1, 5, 6, 8 and 13.3 and the interface port table updated
     - Reading
   * - 49
     - Cases at the grade's clock
     - None
     - NAME_90 cases from the generator at 11.111 ns, the locked cases byte for byte at 13.333 ns
     - make cases-check, bench of srch_90 and srch_final_90, make bench-locked
   * - 50
     - Older releases checked against today's lock
     - None
     - Releases 1.1 and 1.2 take today's locked files copied in, release 1.0 its own commit's
     - Run record lock_recipes
   * - 51
     - Power budget with the SRAM estimate held
     - None
     - Goals of 90.6 and 93.0 mW hold the 27.0 mW of SRAM estimate and scale the rest
     - Power check of srch_90 and srch_final_90
   * - 52
     - Failing classes set by measurement
     - None
     - Classes from release 1.2's layouts and a rebuild at 11.111 ns
     - Run record r18, make path-classes on runs r20 and f08
   * - 53
     - Crossing bound of one clk period
     - None
     - set_max_delay 11.111 ns in both modes
     - Sign-off timing of srch_90 and srch_final_90, timing.max_delay_ns

Findings 15 to 19 came from the second review, and findings 20 to 26 from the
review of the final revision's specification (plan section 12), which a
reviewer with only the requirements and the changed specification worked
through with concrete cases. Findings 27 to 36 came from the review of the
power plan (plan section 13) by a reviewer who had no part in it, given the
requirements and the changed plan. It worked the cases of the table through
the RTL and ran the locked bench on both revisions, with lockstep copies of
the despreader and the SRAM wrapper of release 1.0 beside the new ones (0
mismatches in every run) and a monitor of each macro's clk0 and registered
select. It ran no sign-off, equivalence check or ATPG. Each covering run is listed in
the testbench and in the run records, and a row stays open until its run
passes.

Findings 37 to 48 came from the review of the 90 MHz grade's plan (plan
section 14) against ordinary operation, limits, errors and mode changes,
and the budgets, by a reviewer who had no part in it. It ran unit benches
of both stream links, the locked cases at 13.333 ns on the RTL of releases
1.0, 1.1 and 1.2 and of the grade, and read the routed base's timing. It ran
no sign-off. Rows 49 to 53 are the points that shaped the grade, each with
the check that settles it.

2 Status
========

The testbench runs that cover findings 1 to 4, 10, 12, 15 and 17 to 19 pass on
the RTL at four despreaders per generator, and the load-rule assertion in the
scheduler held in every run. Findings 5 and 6, 7 and 13 are closed by the
first placement and synthesis (run records r01 to r03). Finding 8 is closed
by the first global route, where all 99 port-1 tie nets were driven and routed
(run record r05). The insertion script of finding 9 measured 2.85 ns on the
first tree and failed against a cap of 0.5 ns, as it must (run record r04),
and make signoff runs it on every routed layout, where it read 3.17 ns for
the base after the scheduler change (run record r11) and 3.11 ns for the
final revision (run record f01). Finding 14 is closed by the SRAM address and
mask pins listed as macro pins, with the electrical check passing in every
whole sign-off run.

Findings 11, 16 and 20 to 26 belong to the final revision. Its testbench,
with the runs named in the table, passes on the patched RTL in the sign-off's
bench check (run record f01). Finding 11 is closed by the same bench, since
the antenna-2 figures are held in the energy unit's registers and the profile
RAMs keep the base's contents.
