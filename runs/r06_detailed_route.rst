..
   ==========================================================================
   r06_detailed_route.rst : first detailed route and its checks
   ==========================================================================

=====================================
Run r06: detailed route
=====================================

1 Route
=======

The route of run r05 after the fix was taken through detailed routing with the
flow's defaults. It finished in 11 s with no violation and no antenna fault,
and needed no round of antenna repair:

::

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 2672287 um.
   Total number of vias = 513639.
   [INFO GRT-0012] Found 0 antenna violations.

The violation report (5_route_drc.rpt) is empty.

2 Checks on the routed layout
=============================

The routed netlist was proved equal to the synthesized one, register by
register with scan_en held at 0 (make equivalence LAYOUT_STAGE=route). The
floorplan and scan check passed on the routed DEF once it followed the chains
through the inverter pairs and delay cells that repair leaves on them (0 of
8 chains broken, no inverted link, utilization 44.5%).

Timing and insertion delay were read with the platform's extraction rules
(rcx_patterns.rules) on the routed layout. The table below compares them with
the figures at global route.

================================== ================= =================
Figure                             Global route      Detailed route
================================== ================= =================
Worst setup slack, ss func (ns)    +0.88             +1.45
Worst setup slack, ss shift (ns)   +1.64             +3.86
Worst hold slack, ff func (ns)     +0.15             +0.01
Worst hold slack, ff shift (ns)    +0.15             +0.01
clk arrival, ss (ns)               2.703 to 2.854    1.576 to 2.140
clk arrival, tt (ns)               1.557 to 1.638    0.900 to 1.202
clk arrival, ff (ns)               1.080 to 1.143    0.621 to 0.821
SRAM clk0 arrival, ss (ns)         2.703 to 2.829    1.725 to 1.947
Routing violations                 not routed        0
================================== ================= =================

The arrivals at global route are those of the tree with placement wires
(run r04). The worst hold paths after routing are the scan data inputs of
the matched filter's window registers:

::

   u_psc_mf.window[442][3]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_1)    0.75    0.76    0.01 (MET)

3 Not covered
=============

The platform's extraction rules are not sign-off's, which take sky130A's
calibre rules, so every figure here is an estimate, and the SRAM has only a
typical view. The spread of clk arrivals grew from 0.15 to 0.56 ns at the slow
corner once the tree was routed, and the hold margin of 0.15 ns shrank to
0.01 ns. Neither was repaired. No fill, GDS, sign-off slack, clock or
electrical check has been run on this layout.
