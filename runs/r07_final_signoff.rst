..
   ==========================================================================
   r07_final_signoff.rst : fill, GDS and the first whole sign-off
   ==========================================================================

=====================================
Run r07: fill, GDS and sign-off
=====================================

1 Final stage
=============

The routed database of run r06 was taken through the flow's last steps by
``make final``, which starts from 5_2_route.odb and leaves the final DEF,
netlist and GDS in build/flow/final. Filler cells, metal fill and the final
report took 20 s, and the GDS merge 27 s:

::

   [INFO DPL-0001] Placed 144411 filler instances.
   [INFO FIN-0004] Total fills: 341439.
   [INFO] All LEF cells have matching GDS/OAS cells
   gds_pins: 224 pin shapes of srch copied to datatype 20

The platform's layer map has no entry for the DEF's fill layers (met1.FILL
to met5.FILL), so the GDS is written with a run-time copy of the map
(build/flow/views/sky130hd.lyt) that puts met1 to met5 fill on datatype 28 of
each mask layer (36, 41, 34, 51 and 59). The flow streams the
port shapes on the pin datatype alone, so scripts/gds_pins.py copies the 224
shapes of the top cell onto datatype 20. USE_FILL is given on the command
line of the fill step, because a change to flow/config.mk would change the
floorplan's hash and start the flow again.

2 Sign-off configuration
========================

The configuration now names the final files, the flow's SRAM LEF with its
antenna gate areas, and the cases below.

=========================== =====================================================
Entry                       Contents
=========================== =====================================================
[[macro]]                   build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
[[timing.macro_pin]]        addr0, wmask0 and addr1 of the nine SRAMs, 198 pins,
                            held to the SDC's 0.75 ns (review finding 14)
[[inserted]]                scan_in and scan_out, scan_en held at 0, layout stage
[[crossing]] synchroniser   u_smp_if.wr_gray and rd_gray, 8 crossings
[[crossing]] qualified      u_smp_if.fifo_mem, 72 crossings
[[crossing]] reset          rst_n and smp_rst_n into the two FIFO reset
                            synchronizers, 8 crossings (func mode)
[[crossing]] reset          rst_n into u_reset_sync, 2 crossings (func mode)
[[crossing]] synchroniser   smp_rst_n into u_smp_if.u_restart_sync, 1 crossing
=========================== =====================================================

The crossings check drafted no further entry, and structure found no unread
input, so scan_in needs no [[allow]]. Shift mode only shifts the chains and is
not searched for crossings, so a test-mode entry for the resets was dropped.

3 Timing on the final layout
============================

Slack, electrical and clock checks ran first on their own (build/signoff/timing),
and each passed every item:

::

   setup/func/ss_100C_1v60  0.86471 ns (at least 0), u_psc_mf.mag_i[8]$_DFF_P_/Q to u_psc_mf.high_low_i[10]$_DFF_P_/D
   hold/func/ff_n40C_1v95   0.11066 ns (at least 0), u_psc_mf.quarter_q[2][0][4]$_DFF_P_/Q to u_psc_mf.window[447][0]$_DFF_P_/SCD
   slew/func/ss_100C_1v60   0 pins over; worst u_ram_buf0.u_macro/addr0[6] 0.5991 ns (at most 0.75)

Sign-off read hold at the fast corner as +0.11 ns, where the flow had read
+0.01 ns in run r06. The cause was the flow's scripts and not the layout.
report_timing.tcl and clock_insertion.tcl ran extract_parasitics and then
timed the layout, but the timer takes extracted wires only from a SPEF that is
read back, so the routed figures of run r06 had no wire load at all. The
layout tool's log says so after each extraction (tools/log_excerpts.rst).

Both scripts now write the SPEF beside their report and read it back. With
the same platform rules, the flow's routed figures then agree with sign-off
to 0.01 ns, so no hold repair was added to the layout. The table below holds
the flow's figures before and after the fix, and sign-off's.

=================================== ============== ============== ==============
Figure                              Flow, r06      Flow, r07      Sign-off, r07
=================================== ============== ============== ==============
Worst setup slack, ss func (ns)     +1.45          +0.87          +0.86
Worst setup slack, ss shift (ns)    +3.86          +1.96          +1.69
Worst hold slack, ff func (ns)      +0.01          +0.12          +0.11
Worst hold slack, ff shift (ns)     +0.01          +0.12          +0.11
clk arrival, ss (ns)                1.576 to 2.140 2.568 to 2.845 2.634 to 2.879
clk arrival, ff (ns)                0.621 to 0.821 1.028 to 1.146 0.993 to 1.083
SRAM clk0 arrival, ss (ns)          1.725 to 1.947 2.573 to 2.742 not reported
Clock slew at tt (ps)               not measured   not measured   102.5
Port skew, clk at ss (ns)           not measured   not measured   0.121
=================================== ============== ============== ==============

Sign-off's arrivals count registers only, and the flow's count the SRAM clk0
pins too. The kit's calibre rules were also tried in the flow, and read the
slow corner 0.18 ns worse than sign-off (+0.69 ns), so the platform's rules
stay.

4 Whole run
===========

A whole run (build/signoff/full) was made on the same layout from 01:18 to
02:42. Fifteen checks passed, and thirteen failed only on the pending row that
had stood for each before the final layout existed:

::

   PASS  slack        48 of 48 items passed, 1163 s
   PASS  clocks       16 of 16 items passed, 1467 s
   PASS  electrical   19 of 19 items passed, 984 s
   PASS  crossings    7 of 7 items passed, 280 s
   FAIL  drc          3 of 4 items passed, 3533 s
           fail pending/*: nothing fails under the pending row srch:drc: remove the row
   FAIL  lvs          10 of 11 items passed, 2396 s
           fail pending/*: nothing fails under the pending row srch:lvs: remove the row

Two checks failed for real. rtl found registers of the accumulator that it
could not pair with the RTL's, while equiv proved the final netlist equal to
the synthesized one:

::

   fail registers: 225 of 17896 registers' next states differ from the RTL: u_psc_acc.list_valid[0], ...
   note: 224 registers of the RTL have no partner: cand_val[113], cand_val[114], ...
   note: 224 registers of the final netlist have no partner: u_psc_acc.list_pos[0][0], ...
   error run: runs/signoff.csv has no row for srch: run once with --record, and commit it

The rows of gatesim, equiv, placement, macros, grid, routing, antenna, power,
ir, drc, lvs, corners and parasitics were removed from signoff/pending, as were
those of structure, crossings, slack, clocks and electrical after the first
runs. The static drop was 0.45 mV (0.03%) on each rail, with the grid fed at
every met5 pin shape, as signoff does when no power.sources are given.

5 Not covered
=============

The run was made without ``--record``, so runs/signoff.csv holds no figures.
The SRAM has a typical view only, so every path through it is an estimate,
and its power is the 3.0 mW of the limits file. The drop was not judged
against the real supply pads, which the integration must give as
power.sources.

6 Next
======

The registers that rtl names are compared by hand with points.txt of the run:
the 224 cand_val registers of the RTL appear to have been renamed after
u_psc_acc.list_pos in synthesis. Once they pair, the next whole run is made
with ``--record``, and the drop is run again with the supply feed points of
the integration.
