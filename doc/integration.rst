..
   ==========================================================================
   integration.rst : notes for chip integration of srch
   ==========================================================================

=================================
Bussum-SRCH integration notes
=================================

1 Block summary
===============

srch is the WCDMA cell-search and path-search engine of the scanner receiver,
built as one flat hard block in sky130hd with nine 512x32 SRAM macros. Its die
is 2,707.56 x 1,683.68 um and its core 2,700.2 x 1,678.24 um. It runs on the
core clock clk (90 MHz in the grade that main builds, 75 MHz in release 1.2)
and the front end's sample clock smp_clk (7.68 MHz, at
most 9 MHz), which are asynchronous. Configuration and reports travel as
packets on two 32-bit AXI4-Stream links.

The block is built in two revisions in one outline with the same pins, so the
chip floorplan and the routes to the block do not change between them. The
figures in these notes come from release 2.0, the 90 MHz grade, whose
layouts are run r23 for the base revision and run f11 for the final
revision, unless another run is named. Release 1.2, the 75 MHz grade, is
release 1.1's layout with a change in metal alone (section 2.2), so its
cells, clock tree, pins and outline are those of release 1.1 (runs r14 and
f04).

2 Revisions
===========

The base revision is the block as first signed off. The final revision is the
base with second-antenna pilot detection added to the path search (the
specification, section 12). It is built as an ECO on the frozen base. make
applies its patches to a copy of the base's sources and places and routes the
result anew from the base's floorplan, which fixes the outline, the macros,
the pins and the power grid.

The first customer build takes the base revision. The final revision extends
the PATH report to eight words, and the instrument maker has not yet approved
that format.

The table below lists what differs between the revisions as seen from outside
the block.

=========================== ============================ ==============================
Item                        Base revision                Final revision
=========================== ============================ ==============================
Build                       ``make ...``                 ``make ... REVISION=final``
BUILD register (0x01)       0x00000004                   0x00000104
VER register bits 15:8      Read as zero                 div_thr, reset 24
PATH report payload         7 words                      8 words
Scan chains 1 to 7          2,617 or 2,618 flops (r23)   2,862 or 2,863 flops (f11)
Chip build                  First customer build         Not in the first build
=========================== ============================ ==============================

2.1 Extended PATH report
------------------------

In the final revision every path search sends a PATH report (type 0xA1) with
eight payload words. Words 1 to 7 are those of the base, and word 8 carries
the antenna-2 figures, taken over the detected paths like the Ec/Io of word 3.
The format is given in the interface specification, section 6.4, and the
figures are derived in the specification, section 12.3. Word 8 holds the
fields below, and its other bits are zero.

====== ====== ====================================================================
Word   Bits   Field
====== ====== ====================================================================
8      31     Diversity flag (0 with no detected path)
8      26:24  Number n+ of the dwell's six symbols with antenna-2 sign +1 (2 to 4)
8      15:0   Antenna-2 Ec/Io in 1/256 dB, two's complement (0x8000 with no
              detected path, an antenna-2 sum of 0 or a sample power of 0)
====== ====== ====================================================================

A receiver tells the two formats apart by the payload length in bits 23:16 of
the report header, which is 7 in the base and 8 in the final revision. The
revision field of BUILD (bits 15:8) confirms it, reading 0 in the base and 1
in the final revision. A receiver that must take both revisions has to accept
a PATH packet of nine words, header included. Every other report has the same format in
both revisions, and its content differs only in reads of BUILD and VER and in
the cycle stamps of path searches, which take one cycle more. The handshake,
back-pressure and reset rules of the interface specification, sections 1.3
and 6.6, apply to the longer report unchanged.

2.2 Release 1.2: port 1's clock tied high in metal
--------------------------------------------------

Release 1.2 is release 1.1's layout of each revision with one change in
metal, which closes design review finding 28. Every SRAM uses port 0 only,
and release 1.1 held port 1 deselected with csb1 tied high and clk1 tied
low. The macro's netlist (its control_logic_r) turns port 1's word line and
sense amplifier on only while clk1 is low and the select that it registers
on clk1 is on. With clk1 held low no edge ever registers csb1, so that
register keeps its power-up value and port 1 may be on from power-up. With
clk1 held high both stay off whatever the register holds (plan section 4).
The RTL ties clk1 high since commit a535415.

In release 1.1 each SRAM's clk1 is driven by the LO output of a
sky130_fd_sc_hd__conb_1 tie cell of its own, whose HI output is free. make
metal-eco (flow/metal.mk, flow/metal_eco.tcl) moves each clk1 onto a HI
output, with every other net's wiring held in place, and routes only the
changed nets on met1 to met4. For each SRAM it routes two choices in a trial
and keeps the one that draws less new wire: the tie's own HI output, which
takes over clk1's net with its wire and any antenna diode on it, or the net
that already ties csb1 high. No cell is added, removed, moved or resized, and
the clock tree is untouched. Fill, the final database, the GDS and the
hand-off views are then made as in the flow from synthesis. The tables below
give the nine pins of each revision, as the change's report gives them (runs
r16 and f06). The own choice draws from 0.6 to 38.9 um of wire, and joining
csb1's net 52 to 296 um.

Base revision:

==== ================ ==================================== ================================================
SRAM clk1 pin (um)    Was on                               Now on
==== ================ ==================================== ================================================
buf0 42.55, 12.59     net26, LO of u_ram_buf0.u_macro_26   net26, HI of the same tie
buf1 1413.35, 12.59   net36, LO of u_ram_buf1.u_macro_36   net36, HI of the same tie
prf0 2158.55, 12.59   net46, LO of u_ram_prf0.u_macro_46   net46, HI of the same tie
prf1 1413.35, 1049.07 net56, LO of u_ram_prf1.u_macro_56   net119, csb1's net, HI of u_ram_prf1.u_macro_119
psc0 42.55, 1670.07   net66, LO of u_ram_psc0.u_macro_66   net66, HI of the same tie
psc1 1413.35, 1670.07 net76, LO of u_ram_psc1.u_macro_76   net76, HI of the same tie
psc2 42.55, 633.59    net86, LO of u_ram_psc2.u_macro_86   net86, HI of the same tie
ssc0 2158.55, 1670.07 net96, LO of u_ram_ssc0.u_macro_96   net96, HI of the same tie
ssc1 2158.55, 633.59  net106, LO of u_ram_ssc1.u_macro_106 net106, HI of the same tie
==== ================ ==================================== ================================================

In the base, the HI output of prf1's tie cannot be reached without moving a
neighbour's wire over the cell, so prf1's clk1 joins csb1's net. Its old net
keeps LO and the antenna diode ANTENNA_18, which is routed to LO alone.

Final revision:

==== ================ ==================================== ==========================
SRAM clk1 pin (um)    Was on                               Now on
==== ================ ==================================== ==========================
buf0 42.55, 12.59     net30, LO of u_ram_buf0.u_macro_30   net30, HI of the same tie
buf1 1413.35, 12.59   net40, LO of u_ram_buf1.u_macro_40   net40, HI of the same tie
prf0 2158.55, 12.59   net50, LO of u_ram_prf0.u_macro_50   net50, HI of the same tie
prf1 1413.35, 1049.07 net60, LO of u_ram_prf1.u_macro_60   net60, HI of the same tie
psc0 42.55, 1670.07   net70, LO of u_ram_psc0.u_macro_70   net70, HI of the same tie
psc1 1413.35, 1670.07 net80, LO of u_ram_psc1.u_macro_80   net80, HI of the same tie
psc2 42.55, 633.59    net90, LO of u_ram_psc2.u_macro_90   net90, HI of the same tie
ssc0 2158.55, 1670.07 net100, LO of u_ram_ssc0.u_macro_100 net100, HI of the same tie
ssc1 2158.55, 633.59  net110, LO of u_ram_ssc1.u_macro_110 net110, HI of the same tie
==== ================ ==================================== ==========================

The masks that change are li1 to met4 and the cuts between them (mcon, via,
via2, via3): the way into each tie's HI output is a new li1-to-met1 via, the
changed nets are routed on met1 to met4, and the metal fill on met1 to met4
is made again around them. The masks that stay are every layer below li1,
which the cells draw (the sign-off's frozen check holds the cells and fill
cells in their places), and via4 and met5, which the frozen check holds
shape for shape. The views that differ from release 1.1's are the GDS and
the final netlist (nine tie connections), the DEF and the SPEF of each
corner (the changed nets and the fill), and the Liberty model of each corner,
where port arcs moved by at most 1.96 ps in the base and 0.03 ps in the final
revision (runs r16 and f06, against the views of release 1.1). The LEF
abstracts and the hand-off SDCs of both revisions are equal to release 1.1's,
byte for byte.

3 Pins and edges
================

Both revisions have 101 signal pins and the two supply pins VDD and VSS. The
sample interface sits on the west edge beside channel A, both stream links on
the east edge beside the upper east column, and clock, reset and scan on the
south edge. clk lies in the mouth of the channel between macro columns 1 and 2
(x of 1,442.10 to 1,504.20 um). The north edge has no signal pin. South pins
are met2 shapes 0.14 um wide and 0.49 um deep, and west and east pins are met3
shapes 0.3 um wide and 0.8 um deep.

The table below lists every signal pin of both revisions from the final DEFs
of runs r16 and f06 (release 1.2), whose pins are those of runs r11 and f01
and of release 2.0's runs r23 and f11 (make pin-check). The position is the
pin's centre along its edge, in um
from the die's lower left corner (x on the south edge, y on the west and east
edges), and the width is its extent along the edge. The table is generated
into doc/pins.rst by scripts/pin_table.py, whose command stands at the head of
that file.

.. include:: pins.rst

Up to release 1.1 the verdict on this comparison was the frozen check of the
final revision's sign-off, which held its ports, pins, pin order and outline
to the base's final layout. From release 1.2 each revision's frozen check
holds them to that revision's release 1.1 layout, and the comparison of the
two revisions is make pin-table, which writes the table above from the final
DEFs of both and fails where a pin or the die differs. make pin-check
compares both revisions' final DEFs with that table, and on the layouts of
runs r23 and f11 all 101 pins and the die equal it. The supply pins are
described in section 8.

4 Clocks
========

The table below gives the two clocks. Both clock pins are timed with a
clkbuf_8 driver. The clocks are asynchronous, and the only crossings lie
inside the block (the sample FIFO, the two reset crossings into it and the
restart synchronizer), each bounded by the block's constraints to one clk
period. The front end may stop smp_clk.

========= ===== ======================= ============ ==================================
Clock     Edge  Functional mode         Shift mode   Sinks, base (r23) / final (f11)
========= ===== ======================= ============ ==================================
clk       south 11.111 ns (90 MHz)      50 ns        18,321 / 20,038 flops and
                                                     9 SRAM clk0 pins
smp_clk   west  130.208 ns (7.68 MHz),  50 ns        100 flops
                at most 9 MHz
========= ===== ======================= ============ ==================================

The clock insertion delay is the arrival from the clock pin at each sink,
measured on the routed layout with extracted parasitics. It must stay at or
below 3.5 ns at every corner and mode in both revisions, so that the block
balances with the front end and the packet router on the same core clock.

The table below gives the earliest, latest and mean insertion delay in ns for
each revision, corner and mode. It is generated by scripts/insertion_table.py
from the insertion reports that ``make check-insertion INSERTION_STAGE=route``
writes for each revision.

..
   python3 scripts/insertion_table.py --revision base BASE_ROUTE r23
      --revision final FINAL_ROUTE f11
   BASE_ROUTE and FINAL_ROUTE are the route folders of the two revisions'
   flow output.

.. generated by scripts/insertion_table.py from the insertion reports of each routed layout

=========== ============ ===== ===================== ===================== =====================
Revision    Corner       Mode  clk flops             clk SRAM clk0         smp_clk flops
=========== ============ ===== ===================== ===================== =====================
base (r23)  ss_100C_1v60 func  2.784 / 3.151 / 2.926 2.786 / 2.939 / 2.874 0.798 / 0.804 / 0.800
base (r23)  ss_100C_1v60 shift 2.784 / 3.151 / 2.926 2.786 / 2.939 / 2.874 0.798 / 0.804 / 0.800
base (r23)  tt_025C_1v80 func  1.534 / 1.734 / 1.620 1.532 / 1.604 / 1.570 0.450 / 0.454 / 0.452
base (r23)  tt_025C_1v80 shift 1.534 / 1.734 / 1.620 1.532 / 1.604 / 1.570 0.450 / 0.454 / 0.452
base (r23)  ff_n40C_1v95 func  1.021 / 1.162 / 1.093 1.026 / 1.069 / 1.046 0.310 / 0.313 / 0.311
base (r23)  ff_n40C_1v95 shift 1.021 / 1.162 / 1.093 1.026 / 1.069 / 1.046 0.310 / 0.313 / 0.311
final (f11) ss_100C_1v60 func  2.632 / 3.084 / 2.818 2.670 / 2.791 / 2.760 0.699 / 0.706 / 0.702
final (f11) ss_100C_1v60 shift 2.632 / 3.084 / 2.818 2.670 / 2.791 / 2.760 0.699 / 0.706 / 0.702
final (f11) tt_025C_1v80 func  1.436 / 1.647 / 1.541 1.452 / 1.540 / 1.498 0.405 / 0.409 / 0.407
final (f11) tt_025C_1v80 shift 1.436 / 1.647 / 1.541 1.452 / 1.540 / 1.498 0.405 / 0.409 / 0.407
final (f11) ff_n40C_1v95 func  0.934 / 1.084 / 1.018 0.947 / 1.023 / 0.978 0.282 / 0.286 / 0.284
final (f11) ff_n40C_1v95 shift 0.934 / 1.084 / 1.018 0.947 / 1.023 / 0.978 0.282 / 0.286 / 0.284
=========== ============ ===== ===================== ===================== =====================

The latest arrival, 3.151 ns to the base's clk flops at ss_100C_1v60 in run
r23, stays under the cap, and the final revision's latest is 3.084 ns. The
routed layouts are extracted with the kit's max RC rules at ss_100C_1v60,
nominal at tt_025C_1v80 and min at ff_n40C_1v95. The two modes give equal
figures, as both time the same tree. The trees of the two revisions are
built apart, so their arrivals differ by up to 0.15 ns at the slow corner.

5 Port budgets
==============

The budgets are the external delays that the block's constraints allow
outside srch. They count from the mean clock arrival at the block's port
registers of the port's clock, except the sample inputs in the functional
mode, which count from smp_clk at its pin because the front end forwards the
clock with the data. The table below gives them by interface and mode.

=============================== ====== ========================= ============== ==============
Ports                           Mode   Counted from              Input max/min  Output max/min
=============================== ====== ========================= ============== ==============
s_axis_*, m_axis_*              both   clk at the registers      5.3 / 0 ns     5.3 / 0 ns
rst_n                           both   clk at the registers      5.3 / 0 ns
scan_in[1:7], scan_out[1:7]     func   clk at the registers      5.3 / 0 ns     5.3 / 0 ns
scan_in[1:7], scan_out[1:7]     shift  clk at the registers      10 / 0 ns      10 / 0 ns
smp_valid, smp_i, smp_q         func   smp_clk at its pin        55 / 0 ns
smp_valid, smp_i, smp_q         shift  smp_clk at the registers  5.3 / 0 ns
smp_rst_n                       both   smp_clk at the registers  5.3 / 0 ns
scan_in[0], scan_out[0]         func   smp_clk at the registers  5.3 / 0 ns     5.3 / 0 ns
scan_in[0], scan_out[0]         shift  smp_clk at the registers  10 / 0 ns      10 / 0 ns
=============================== ====== ========================= ============== ==============

Every data input is timed with a buf_4 driver and every output with a 20 fF
load. Setup is timed at ss_100C_1v60 and hold at ff_n40C_1v95, with 0.4 ns
setup and 0.05 ns hold uncertainty and a 5% on-chip variation derate. scan_en
and test_mode carry no budget. They are constants of the mode, low in the
functional mode and high in the shift mode.

6 Resets
========

rst_n and smp_rst_n are asynchronous and active low. Each is asserted
asynchronously and released through a two-flop synchronizer in its own
domain, and rst_n reaches both domains. The table below gives their minimum
low times, which the interface specification, section 1.2, derives.

=========== ========= ================================ =============================
Reset       Domain    Clears                           Minimum low time
=========== ========= ================================ =============================
rst_n       clk       Core, sample FIFO and sample     3 clk periods (40 ns)
                      capture registers
smp_rst_n   smp_clk   Sample capture registers and     2 smp_clk periods (260.4 ns)
                      FIFO, and restarts the search
=========== ========= ================================ =============================

s_axis_tready and m_axis_tvalid are low while the core is in reset. A report
that rst_n cuts ends without tlast, and the packet router must drop it. A
configuration packet that rst_n cuts must be sent again from its header. With
smp_clk stopped, the sample side stays in reset after rst_n is released and
the core runs without samples. test_mode bypasses the reset synchronizers and
must be held low in operation. These rules are the same in both revisions.

7 Scan
======

Every flop is a scan flop on one of eight chains, and chain n runs from
scan_in[n] to scan_out[n]. Chain 0 holds the smp_clk flops and chains 1 to 7
the clk flops, so no chain crosses a clock domain. The shift mode holds
scan_en and test_mode high, and capture holds test_mode high with scan_en
low. scan_en is the test enable of every clock gate, so the gates are open
in shift and follow their functional enables in capture (test_mode, up to
release 1.2). test_mode lets the tester drive the resets at their pins, each
side of the sample FIFO from the pin of its own clock. Patterns must load
each SRAM wrapper's deselect_pending high, and scan_en must settle for a
shift period before the capture edge.
Both clocks shift at 50 ns (20 MHz).

The chains are stitched by placement in each layout, so their order and
lengths differ between the revisions, and each revision needs patterns of its
own netlist. The table below gives the chain lengths in flops from the
floorplan checks of runs r23 and f11.

====== ======== ============== ==============
Chain  Clock    Base (r23)     Final (f11)
====== ======== ============== ==============
0      smp_clk  100            100
1      clk      2,617          2,862
2      clk      2,617          2,863
3      clk      2,617          2,862
4      clk      2,618          2,863
5      clk      2,617          2,862
6      clk      2,617          2,863
7      clk      2,618          2,863
Total           18,421         20,138
====== ======== ============== ==============

8 Power
=======

The workload's power at tt_025C_1v80 is 78.6 mW for the base (run r23) and
85.0 mW for the final revision (run f11), against 90.6 and 93.0 mW allowed.
Each SRAM is taken at the power that its Liberty view gives for its clk0
activity in the run plus 3.0 mW that the specification adds for each macro,
28.3 mW for the nine in the base. That is more current for the IR check
than the specification's 3 mW for each macro.

The supplies VDD and VSS are the block's met5 straps, which belong to the chip
grid. They run east to west over the whole core, macros included, and are
1.6 um wide. VDD has 61 straps and VSS 62, each net at a pitch of 27.2 um,
interleaved. The SRAM rings
(vccd1, vssd1) join VPWR and VGND through them. The straps are the same in
the final DEFs of runs r23 and f11.

The static IR drop inside the block must stay within 3% per rail (54 mV at
1.8 V). Sign-off feeds each strap only at its west and east ends, 1.0 um
inside them (x of 4.68 and 2,702.88 um), with 122 feed points on VDD and 124
on VSS, because the chip grid enters the block there. The chip grid must
therefore connect to both ends of every strap. Fed this way, the worst drop
was 0.22% in run r23 and 0.25% in run f11.

8.1 Estimates
-------------

The SRAM macro has a typical timing view only and no power view. The
following figures therefore rest on estimates:

* Timing through the SRAM takes its typical view at every corner, derated by
  10% instead of 5%, so paths through it are estimates at ss_100C_1v60 and
  ff_n40C_1v95.
* The hand-off Liberty models of those two corners carry the SRAM's typical
  timing.
* Power and IR drop take each SRAM at the power that its Liberty view gives
  for the run's clk0 activity, plus 3.0 mW for each macro (27.0 mW for the
  nine). The view gives an idle clk0 edge the same power as an access.

9 Hand-off views
================

``make handoff`` writes the base's hand-off views and ``make handoff
REVISION=final`` those of the final revision, each into the handoff folder of
its revision's flow output. They are made from the routed layout, with
parasitics extracted at each corner by the kit's rules for that corner (max,
nominal and min RC). The table below lists the files.

================================ ============================================
File                             Content
================================ ============================================
srch.gds                         Layout with the SRAMs merged
srch.v                           Final netlist, scan included
srch.lef                         Abstract with pins and blockages
srch_CORNER.lib                  Timing model for ss_100C_1v60, tt_025C_1v80
                                 and ff_n40C_1v95
srch_CORNER.spef                 Parasitics of each corner
srch_MODE_CORNER.sdc             Stand-alone constraints of the func and
                                 shift modes at each corner
================================ ============================================

The project's SDCs take the mean clock arrival at the port registers from a
file of the sign-off installation, which chip integration does not have. The
hand-off SDCs stand alone and carry the measured figures instead. For each
mode and corner the timer reads the project's SDC on the routed layout with
that corner's parasitics and writes it back, with each port budget counted
from the register nearest the mean arrival at that corner, named as a plain
reference pin. The head of each file lists the measured mean arrival of each
clock. One file per mode and corner is needed, because no single smp_clk
register of the base lies within 5 ps of the mean at all three corners. make
handoff then times every port with the project's and the hand-off SDCs at
each corner and mode, and fails if their slacks differ by more than 5 ps. On
the layouts of runs r23 and f11 every difference was 0.00 ps. The Liberty models
are made from the functional constraints without driving cells, since a
model would count the driver into every arc.

The LEF abstract and the Liberty models of both revisions are also committed
in the views folder of the repository, and the sign-off compares them with
the views that make handoff builds.

10 Status
=========

These notes hold for the design as specified. Measured figures, and what is
closed and what is open, are in the README and the run records.
