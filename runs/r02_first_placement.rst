..
   ==========================================================================
   r02_first_placement.rst : first placement and the outline it set
   ==========================================================================

=====================================
Run r02: first placement
=====================================

1 Planned outline
=================

The first layout placed the RTL at DESP_PER_GEN 8 in the planned core of
2,460.1 x 1,542.2 um. Scan swap, stitching and repair took the cells to
976,847 um2, which is 79.2% of the core less the macros, against the 47% that
the final revision may reach. Every region was full:

::

   FAIL  utilization 79.2% of the core less the macros (near 43%, at most 47%)
         channel A              15671     177639     209211    84.9%
         channel B              23502     295572     328083    90.1%
         east column, upper     15811     195047     209764    93.0%
         east column, lower     17034     205186     210039    97.7%
   tns max -173.68
   wns max -10.97

The worst path ran through the accumulator of a despreader, a ripple chain of
twelve full adders, and ended on a net of 0.16 pF whose slew reached 5.5 ns
in the crowded channel. The cause is area, not logic: the RTL is 1.3 to 1.5
times the plan's estimate (run r01).

2 Grown outline
===============

The core was derived again from the measured area at DESP_PER_GEN 4, at 43%
over the core less the macros and an aspect of 1.6, which gives 2,674.9 x
1,672.8 um. The macro columns and rows stay as planned. The extra width goes
to the east column (276.5 to 491.3 um) and the extra height to channels A
(107.9 to 204.5 um) and B (163.1 to 197.6 um), since the matched filter alone
fills most of the old channel A.

The early sign-off run then failed its tap rule on two tie cells of the
port-1 pins, placed on 5 um row pieces between a macro halo and the west
core edge:

::

   fail taps: 2 cells lie over 15 um from a tap: u_ram_psc0.u_macro_62 at
   (8.05, 1240.32), u_ram_psc2.u_macro_80 at (7.59, 1047.2)

Row pieces shorter than 14 um are now taken out when the rows are cut, and
the next early run gave SIGNOFF PARTIAL with lock, placement, sdc, constrained
and exceptions passing.

3 Results
=========

The table below compares the three layouts of this run.

=========================== ============== ============== ==============
Figure                      Planned, 8     Grown, 4       Rows cut, 4
=========================== ============== ============== ==============
Core (um)                   2,460 x 1,542  2,675 x 1,673  2,675 x 1,673
Placed cells                79,860         79,429         77,851
Cell area (um2)             976,847        832,024        822,444
Utilization                 79.2%          43.5%          43.0%
Channel A density           84.9%          48.2%          45.3%
Channel B density           90.1%          52.8%          54.6%
East column, upper          93.0%          49.8%          51.5%
East column, lower          97.7%          48.0%          46.4%
Column channels             78.0%          13.7%          9.9%
WNS at ss_100C_1v60 (ns)    -10.97         -0.14          -0.07
Early sign-off              not run        taps fail      PARTIAL
=========================== ============== ============== ==============

Channel B and the lower east column stay at or below 65%. At DESP_PER_GEN 8
the grown core reaches 51.6% and fails the 47% bound (run r03), so the outline
holds for DESP_PER_GEN 4 alone.

4 Not covered
=============

Slack is from placement wires with ideal clocks, so hold is not judged. No
global route was run, so overflow at the channel mouths and the tie routes
along the core edges are unchecked.
