..
   ==========================================================================
   r16_metal_eco.rst : port-1 clock tie moved in metal, both revisions
   ==========================================================================

===================================================
Runs r16 and f06: port 1's clock tied high in metal
===================================================

1 Change
========

Design review finding 28 holds that each SRAM's port 1, with clk1 tied low,
never registers its select, so its word line and sense amplifier may be on
from power-up. Runs r15 and f05 fixed it by a rebuild from synthesis, which
moved the base's clock tree from 1,193 to 2,017 buffers and its insertion
from 2.906 to 3.302 ns at ss, because of one tie net (run record r15). These
runs make the same fix as a change in metal alone on release 1.1's layouts
(runs r14 and f04), whose cells, clock tree, pins and outline stay.

In release 1.1 each of the 99 port-1 tie nets has a sky130_fd_sc_hd__conb_1
of its own, and each clk1 is driven by the LO output of its tie, whose HI
output is free. flow/metal_eco.tcl finds each SRAM's clk1, its tie and the
free HI output by query. It holds every other routed net in place, its wire
taken off the net and its shapes standing in as special wires, which the
router does not move. For each SRAM it routes two choices in a trial that it
then takes back: the tie's own HI output, which takes over clk1's net with
its wire and any antenna diode on it, and the net that already ties csb1
high. It keeps the choice that draws less new wire, makes all nine moves at
once, routes the changed nets incrementally on met1 to met4, gives the other
nets their wires back, and checks that no cell changed, that the router
reports no violation and that no net is open.

The issue's wording compares the wires from clk1 to each HI source. Taken
as whole wires, joining csb1's net would be shorter for buf0 and psc0 (about
50 um against 490 um), but psc0's tie would then be left with no connection,
which the sign-off's frozen check counts as a removed cell (cells_removed 1
in a first trial of that rule), and the old 490 um wire would be removed and
50 um drawn anew. The script therefore measures the wire that each choice
draws anew, as the layout shows it after routing.

2 Start
=======

``make start`` built release 1.1's sources (commit 2424e66, taken by ``git
archive``) with release 1.1's own makefiles in build/release_1_1, base and
then final revision, and checked the final DEF and netlist of each against
flow/release_1_1.sha256, the sums of the release 1.1 run's layouts:

::

   build/flow/final/srch.def: OK
   build/flow/final/srch.v: OK
   build/final/flow/final/srch.def: OK
   build/final/flow/final/srch.v: OK

The build took about 7 minutes on eight threads.

3 The change
============

The report of ``make metal-eco`` gave, for the base (r16):

::

   ECO   u_ram_buf0.u_macro: own routes, drawing 14.6 um of wire and 1 vias anew
   ECO   u_ram_buf0.u_macro: csb1 routes, drawing 58.3 um of wire and 5 vias anew
   ...
   ECO   router: (the router's error line, tools/log_excerpts.rst section 7)
   ECO   u_ram_prf1.u_macro: own does not route with the other wires held
   ECO   u_ram_prf1.u_macro: csb1 routes, drawing 58.0 um of wire and 4 vias anew
   ...
   MOVE u_ram_buf0.u_macro/clk1 from net26 (u_ram_buf0.u_macro_26/LO) to net26 (u_ram_buf0.u_macro_26/HI), its net with its wire moved from LO to HI; pin at (42.55, 12.59) um
   MOVE u_ram_buf1.u_macro/clk1 from net36 (u_ram_buf1.u_macro_36/LO) to net36 (u_ram_buf1.u_macro_36/HI), its net with its wire moved from LO to HI; pin at (1413.35, 12.59) um
   MOVE u_ram_prf0.u_macro/clk1 from net46 (u_ram_prf0.u_macro_46/LO) to net46 (u_ram_prf0.u_macro_46/HI), its net with its wire moved from LO to HI; pin at (2158.55, 12.59) um
   MOVE u_ram_prf1.u_macro/clk1 from net56 (u_ram_prf1.u_macro_56/LO) to net119 (u_ram_prf1.u_macro_119/HI), the net of csb1; pin at (1413.35, 1049.07) um
   MOVE u_ram_psc0.u_macro/clk1 from net66 (u_ram_psc0.u_macro_66/LO) to net66 (u_ram_psc0.u_macro_66/HI), its net with its wire moved from LO to HI; pin at (42.55, 1670.07) um
   MOVE u_ram_psc1.u_macro/clk1 from net76 (u_ram_psc1.u_macro_76/LO) to net76 (u_ram_psc1.u_macro_76/HI), its net with its wire moved from LO to HI; pin at (1413.35, 1670.07) um
   MOVE u_ram_psc2.u_macro/clk1 from net86 (u_ram_psc2.u_macro_86/LO) to net86 (u_ram_psc2.u_macro_86/HI), its net with its wire moved from LO to HI; pin at (42.55, 633.59) um
   MOVE u_ram_ssc0.u_macro/clk1 from net96 (u_ram_ssc0.u_macro_96/LO) to net96 (u_ram_ssc0.u_macro_96/HI), its net with its wire moved from LO to HI; pin at (2158.55, 1670.07) um
   MOVE u_ram_ssc1.u_macro/clk1 from net106 (u_ram_ssc1.u_macro_106/LO) to net106 (u_ram_ssc1.u_macro_106/HI), its net with its wire moved from LO to HI; pin at (2158.55, 633.59) um
   ECO 9 pins moved, 0 nets removed, 10 nets routed; cells, places and orientations unchanged; 0 routing violations; 0 wiring faults

In the base the HI output of prf1's tie has no access point once the
neighbouring nets are held (tools/log_excerpts.rst, section 7): a met1 wire of another
net crosses the cell beside it. Routed without holding, in a first trial,
the router moved that net (net13484) to reach the pin. prf1's clk1 therefore
joins csb1's net, and its old net keeps LO and the antenna diode ANTENNA_18,
routed to LO alone (0.9 um). The tenth routed net is that one.

For the final revision (f06) all nine took their own tie's HI output:

::

   MOVE u_ram_buf0.u_macro/clk1 from net30 (u_ram_buf0.u_macro_30/LO) to net30 (u_ram_buf0.u_macro_30/HI), its net with its wire moved from LO to HI; pin at (42.55, 12.59) um
   MOVE u_ram_buf1.u_macro/clk1 from net40 (u_ram_buf1.u_macro_40/LO) to net40 (u_ram_buf1.u_macro_40/HI), its net with its wire moved from LO to HI; pin at (1413.35, 12.59) um
   MOVE u_ram_prf0.u_macro/clk1 from net50 (u_ram_prf0.u_macro_50/LO) to net50 (u_ram_prf0.u_macro_50/HI), its net with its wire moved from LO to HI; pin at (2158.55, 12.59) um
   MOVE u_ram_prf1.u_macro/clk1 from net60 (u_ram_prf1.u_macro_60/LO) to net60 (u_ram_prf1.u_macro_60/HI), its net with its wire moved from LO to HI; pin at (1413.35, 1049.07) um
   MOVE u_ram_psc0.u_macro/clk1 from net70 (u_ram_psc0.u_macro_70/LO) to net70 (u_ram_psc0.u_macro_70/HI), its net with its wire moved from LO to HI; pin at (42.55, 1670.07) um
   MOVE u_ram_psc1.u_macro/clk1 from net80 (u_ram_psc1.u_macro_80/LO) to net80 (u_ram_psc1.u_macro_80/HI), its net with its wire moved from LO to HI; pin at (1413.35, 1670.07) um
   MOVE u_ram_psc2.u_macro/clk1 from net90 (u_ram_psc2.u_macro_90/LO) to net90 (u_ram_psc2.u_macro_90/HI), its net with its wire moved from LO to HI; pin at (42.55, 633.59) um
   MOVE u_ram_ssc0.u_macro/clk1 from net100 (u_ram_ssc0.u_macro_100/LO) to net100 (u_ram_ssc0.u_macro_100/HI), its net with its wire moved from LO to HI; pin at (2158.55, 1670.07) um
   MOVE u_ram_ssc1.u_macro/clk1 from net110 (u_ram_ssc1.u_macro_110/LO) to net110 (u_ram_ssc1.u_macro_110/HI), its net with its wire moved from LO to HI; pin at (2158.55, 633.59) um
   ECO 9 pins moved, 0 nets removed, 9 nets routed; cells, places and orientations unchanged; 0 routing violations; 0 wiring faults

The own choice drew 0.6 to 38.9 um of wire anew in the two revisions, and
joining csb1's net 52.2 to 295.5 um. The change took about 2.5 minutes for
each revision on eight threads, 18 trials included. Integration notes
section 2.2 gives the nine pins of each revision.

``make metal-eco-fails`` ran the change on three spoiled copies of the
base's start, and it stopped on each:

::

   ECO FAIL clk1 of u_ram_buf0.u_macro is missing or has no net
   ECO FAIL clk1 of u_ram_buf0.u_macro (net u_ram_buf0._067_) is driven by u_ram_buf0._069_/Y, not by the LO output of a sky130_fd_sc_hd__conb_1
   ECO FAIL the HI output of u_ram_buf0.u_macro_26, which drives clk1 of u_ram_buf0.u_macro, is in use (net spoil_hi)
   the change stopped on all three spoiled starts, as it must

The picture below shows the nets that the change routed in the base (red)
and the nine moved clk1 pins, ringed and numbered in the report's order (1
buf0, 2 buf1, 3 prf0, 4 prf1, 5 psc0, 6 psc1, 7 psc2, 8 ssc0, 9 ssc1). The
long red wires on the west edge are buf0's and psc0's nets, which kept their
wires from release 1.1; grey boxes are the SRAMs.

.. image:: r16_metal_eco.png

4 Frozen check and cells
========================

Each revision's sign-off configuration starts its frozen check from release
1.1's final DEF of that revision and keeps base_layers, clock_tree, ports,
pins, pin_order and outline. The check fails any change of wires, vias or
fill on a listed layer, so its layers list names the masks that the change
leaves as they were, via4 and met5. A first run with the changed layers
listed (li1 to met4 and their cuts) failed each of them, with the changes
of the nets above and of the fill. The tree's check prints each SRAM's
clk1, a clock pin that a tie holds, as a change of that sink when it moves
from LO to HI; the nine SRAMs are listed under except for it, and the check
notes that the list allows those 9 changes and matches no other. The check
gave:

================== ============== ==============
Figure             r16 (base)     f06 (final)
================== ============== ==============
cells_added        0              0
cells_removed      0              0
cells_resized      0              0
cells_moved        0              0
nets_rerouted      11             10
Items              9 of 9 pass    9 of 9 pass
================== ============== ==============

nets_rerouted counts the routed nets of the change (10 and 9) and the metal
fill, which the flow makes again on met1 to met4 around them. A comparison
of the DEFs showed the same components, pins, special nets and met5 fill as
release 1.1's, and fill shapes changed on met1 to met4 only.

``make compare-cells`` compared every instance of the released layout with
release 1.1's, fill cells and macros included:

::

   PASS  233783 cells in the start, 233783 in the changed layout: 0 added, 0 removed, 0 resized, 0 moved or turned

and ``make compare-cells-fails`` showed it failing on a copy with one cell
moved by one site.

5 Layout checks and sign-off
============================

The project's checks ran on the changed layouts as make signoff runs them,
and gave the figures of release 1.1 (runs r14 and f04) again:

================================== ============= ============= ============= =============
Check                              r14 (base)    r16 (base)    f04 (final)   f06 (final)
================================== ============= ============= ============= =============
Utilization                        44.4%         44.4%         47.5%         47.5%
Insertion, latest at ss            2.906 ns      2.906 ns      3.137 ns      3.137 ns
Insertion spread at ss             0.410 ns      0.410 ns      0.323 ns      0.323 ns
Scan flush                         8 chains      8 chains      8 chains      8 chains
Four-state run                     BENCH PASS    BENCH PASS    BENCH PASS    BENCH PASS
Cells against release 1.1          (start)       0 differ      (start)       0 differ
Hand-off port slacks               within 5 ps   within 5 ps   within 5 ps   within 5 ps
================================== ============= ============= ============= =============

The sign-off then ran on each revision with ``--record``, on the checks that
the change can move, before the release run. The base's run left out
coverage and mutants, which read only the RTL and were last run on it in run
r15, and rebuilt, since the hand-off views were committed after it (make
handoff-commit; the release run compares them). It ended as follows:

::

   $ signoff run signoff/srch.toml -j 8 --record --only lock,design,bench,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals --out build/signoff/pre_base
   PASS  equiv        6 of 6 items passed, 274 s
   PASS  slack        48 of 48 items passed, 424 s
   PASS  frozen       9 of 9 items passed, 487 s
   PASS  routing      6 of 6 items passed, 1151 s
   PASS  gatesim      22 of 22 items passed, 1238 s
   PASS  power        4 of 4 items passed, 1244 s
   PASS  ir           2 of 2 items passed, 1482 s
   PASS  lvs          10 of 10 items passed, 1887 s
   PASS  rtl          7 of 7 items passed, 2526 s
   PASS  drc          3 of 3 items passed, 2756 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL srch (not signed off): 28 passed; not applicable: levels, record; not run: coverage, mutants, rebuilt, faults

The final revision's run left out the checks that the base's run had shown
unmoved by the change and that give no recorded figure (equiv, rtl, gatesim,
structure, crossings, macros, grid, antenna, drc and lvs), which the release
run judges, besides coverage, mutants and rebuilt:

::

   $ signoff run signoff/srch_final.toml -j 8 --record --only lock,design,bench,size,placement,routing,power,ir,slack,corners,parasitics,clocks,electrical,sdc,constrained,exceptions,frozen,goals --out build/signoff/pre_final
   PASS  bench        16 of 16 items passed, 62 s
   PASS  slack        48 of 48 items passed, 258 s
   PASS  frozen       9 of 9 items passed, 297 s
   PASS  power        4 of 4 items passed, 471 s
   PASS  routing      6 of 6 items passed, 561 s
   PASS  ir           2 of 2 items passed, 636 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL srch_final (not signed off): 18 passed; not applicable: record; not run: coverage, mutants, gatesim, equiv, rtl, structure, crossings, macros, grid, antenna, drc, lvs, rebuilt, levels, faults

The two runs took 46 and 11 minutes on eight cores.

Both runs wrote runs/signoff.csv anew with release 1.1's figures in place of
those of runs r15 and f05: the base's wire length is 3.025 m again, against
2.768 m in run r15, 9.3% over the record's 2% tolerance, and the other
figures moved by less than that tolerance. The main figures are below.

================================== ============= ============= ============= =============
Figure                             r14 (base)    r16 (base)    f04 (final)   f06 (final)
================================== ============= ============= ============= =============
Power, workload, tt_025C_1v80      70.93 mW      70.93 mW      73.93 mW      73.93 mW
Clock tree part                    14.95 mW      14.95 mW      16.20 mW      16.20 mW
Setup slack, worst                 +0.621 ns     +0.621 ns     +0.545 ns     +0.545 ns
Hold slack, worst                  +0.108 ns     +0.108 ns     +0.072 ns     +0.072 ns
Clock-pin slew, typical            131.4 ps      131.4 ps      129.0 ps      129.0 ps
Wire length                        3.025 m       3.025 m       2.914 m       2.914 m
Static IR drop, VDD and VSS        0.20%         0.19, 0.20%   0.20%         0.19, 0.20%
================================== ============= ============= ============= =============

6 Not checked
=============

No simulation model of the SRAM shows port 1's word line, so the fix rests
on the macro's netlist as read, and on the sign-off's equivalence,
gate-level and layout checks of the tie's connection. The final revision's
recorded run left out equiv, rtl, gatesim, drc, lvs, antenna, structure and
crossings, which the release run judges. The fill's density was not checked
(the DRC check's note), and the SRAM is a black box in DRC. The tree
builder's leaf clusters stay unbounded in the flow from synthesis, which
this change does not use.
