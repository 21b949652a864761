..
   ==========================================================================
   r05_global_route.rst : first global route and the shift repair
   ==========================================================================

=====================================
Run r05: global route
=====================================

1 Settings
==========

Signals route on met1 to met4 and clocks on met3 and met4. The capacity held
back for detailed routing is set in the PRE_GLOBAL_ROUTE hook, so that the
placer never sees it: 0.45 on met1, 0.35 on met2 and 0.10 on met3 and met4.
Antennas are repaired after global routing by repair_antennas with a ratio
margin of 30, in place of the flow's own repair. Timing is repaired once more
on the router's wires, with the hold margin of 0.15 ns.

2 First route
=============

The first route on the r04 tree left no hard overflow. After repair and the
incremental routes, 37 gcell edges held one track more than the held-back
capacity allows, and every one still had free tracks. The tightest area, at
(1807.8, 1104.0) to (1835.4, 1131.6) um, held 104% of what detailed routing
can fill. The router's lines are kept in tools/log_excerpts.rst.

Every SRAM port-1 pin (clk1, csb1, addr1) reached a tie cell over a routed
net (make check-ties), and repair_antennas left no violation:

::

   CHECK PASS: 99 port-1 pins of the SRAMs on 99 tie nets from 99 tie cells, 0 failed
   [INFO GRT-0012] Found 168 antenna violations.
   [INFO GRT-0015] Inserted 94 diodes.
   [INFO ANT-0002] Found 0 net violations.

Setup failed in shift mode at the slow corner on nine reset pins of the
sample interface. In test mode rst_n reaches the smp_clk registers straight
from its south pin, and the path crosses to the west edge at channel A under
the 13.333 ns crossing bound:

::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_smp_if.in_valid$_DFF_PP0_ (recovery check against rising-edge clock smp_clk)
       5.300    8.191 ^ input external delay
      ... eight slew buffers along 2.6 mm ...
               13.654   data arrival time
               13.613   data required time
               -0.042   slack (VIOLATED)

The flow repaired with the functional SDC, where test_mode is held at 0, so
this path was never seen by repair.

3 Fix
=====

The POST_CTS hook now frees test_mode as well as scan_en after reading the
constraints, so that every repair from the tree on covers the reset paths of
test mode. Sign-off's modes still hold both pins by case analysis.

4 Results
=========

The table below compares the first route with the route after the fix. Slack
is from the router's wires, setup at ss_100C_1v60 and hold at ff_n40C_1v95.

=============================== ================= =================
Figure                          First route       test_mode freed
=============================== ================= =================
Worst setup slack, func (ns)    +0.96             +0.88
Worst setup slack, shift (ns)   -0.04             +1.64
Setup TNS, shift (ns)           -0.11             0.00
Worst hold slack, func (ns)     +0.15             +0.15
Worst hold slack, shift (ns)    +0.15             +0.15
Edges over held-back capacity   37                25
Edges over full capacity        0                 0
Antenna violations, repaired    168, 0 left       167, 0 left
Tie nets routed                 99 of 99          99 of 99
Cells                           not counted       80,528
Cell area (um2)                 854,979           850,666
Step time                       18.7 s            17.2 s
=============================== ================= =================

The layer usage after the fix is 31.8% on met1, 46.4% on met2, 35.9% on met3
and 19.6% on met4. Of the 25 edges that use held-back tracks, 16 are vertical
edges in the lower east column between y = 476 and 890 um, where the report
FIFO and energy unit sit. Four lie in the column channel between macro
columns 1 and 2 just above channel B (y = 662 um), where the clock trunk and
the nets between channels A and B pass. The rest are in channel A above the
SSC1 data edge (x = 1,815 to 1,829 um) and one is in channel B. No gcell is
over its full capacity, so detailed routing was started (run r06).

5 Not covered
=============

The router's wire estimates are not extracted parasitics. The congestion was
read from the router's report, not from a picture of the map.
