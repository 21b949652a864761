..
   ==========================================================================
   r19_tree_placement.rst : tree bounds and placement of the 90 MHz grade
   ==========================================================================

=================================================
Run r19: tree bounds and placement at 11.111 ns
=================================================

1 Tree leaf bounds
==================

The leaf clusters are bounded from the sink density of each region, which
``make sink-density`` counts on the placed base. The table below gives the
counts of the first rebuild at 11.111 ns (run record r18, section 3), with
the diameter of a circle that holds 20 and 30 sinks at each region's mean
density.

==================== ====== ======== ========= ======== ========
Region               Sinks  Area     Sinks per 20 sinks 30 sinks
                            (mm2)    mm2       (um)     (um)
==================== ====== ======== ========= ======== ========
Channel A            4,306  0.447    9,628     51.4     63.0
Channel B            4,431  0.447    9,908     50.7     62.1
Upper east column    5,578  0.438    12,736    44.7     54.8
Lower east column    3,910  0.438    8,927     53.4     65.4
Column channels      177    0.155    1,140     149.4    183.0
==================== ====== ======== ========= ======== ========

Three settings were built at the tree step on two placements of 11.111 ns
netlists that differ only in the test-mode reset bypass of the sample FIFO
(placements C and D), with the tree's own timing and placement wires at ss.
The table below gives the clock buffers and the latest insertion.

============================ ============== ============== ==========
Leaf bounds                  Placement C    Placement D    Insertion
                                                           moved by
============================ ============== ============== ==========
None                         1,823, 2.990   1,731, 3.103   0.113 ns
20 sinks, 80 um              2,375, 3.073   2,685, 3.541   0.468 ns
30 sinks, 120 um             2,012, 3.068   1,532, 3.080   0.012 ns
None, skew bound 0.2 ns      1,632, 3.783   1,320, 3.416   0.367 ns
30 sinks, 120 um, skew 0.2   1,650, 3.484   2,111, 3.630   0.146 ns
============================ ============== ============== ==========

At 20 sinks and 80 um the diameter bound almost everywhere, with leaf
fan-outs of 5 to 9, and one placement's tree rose to 3.54 ns. A bound on
skew balanced the tree upwards. The flow takes 30 sinks and 120 um
(flow/config.mk). The commands were the tree builder's own on each
placement's database, outside the flow, so these figures are not repeated by
make.

2 Placement
===========

The netlist with the clock gates' test enable on scan_en placed with 20%
more wire than the one with test_mode at the same pins, and its global route
overflowed. The placer took the matched filter to the east column
(centroid 2,515, 1,043 um) and the scheduler into the column channel between
PRF1 and PRF0 (1,495, 882 um), where the tightest gcells reached 140 to 156%
of the routing capacity. The table below gives the builds of the base at
11.111 ns.

=================================== ========= ========= ========= ===========
Build                               Wire at   Overflow  Setup at  Matched
                                    placement (GRT)     GRT (ss)  filter
=================================== ========= ========= ========= ===========
test_mode enable, timing-driven     2.045 m   189       +0.30 ns  channel A
scan_en enable, timing-driven       2.480 m   16,525    failed    east column
scan_en, timing-driven, unit seed   2.448 m   17,544    failed    east column
scan_en, wire-length driven, seed   1.850 m   136       +0.11 ns  channel A
Stream links, wire-length driven    1.835 m   175       +0.45 ns  channel A
Stream links, wire-length, seed     1.840 m   255       (run r20) channel A
=================================== ========= ========= ========= ===========

The cause is timing-driven placement. It weights nets by the slack of the
netlist before repair, and with the scan_en enable it drew the matched
filter towards the SSC correlator, with which it shares 115 nets. Placement
driven by wire length and routes alone (GPL_TIMING_DRIVEN = 0) placed the
same netlist in 1.85 m and routed it globally with no overflow, and repair
after placement and after the tree closed timing. A start with each unit in
its floorplan region (flow/placement_seed.tcl) did not change the timing-
driven result, and with wire-length placement it changed the wire by 0.3%.
It stays in the flow, since it costs a second and makes the start follow the
plan, but the fix is the placement mode.

3 The tree with port 1's clock tied low
=======================================

The base was built twice with the flow of run r20: as it is, and with each
SRAM's clk1 tied low again by a trial patch (runs/r19_clk1_low.patch), the
one change of run r15. The table below gives both routed trees.

=============================== ============ ============ ============
Figure                          clk1 high    clk1 low     Change
=============================== ============ ============ ============
Wire at placement               1.840 m      2.009 m      +9.2%
Clock buffers (tree step)       1,988        2,450        +23%
Path depth                      10 to 13     10 to 13
Insertion, latest at ss         3.092 ns     3.359 ns     +0.267 ns
Spread at ss                    0.373 ns     0.459 ns
=============================== ============ ============ ============

The tree still moves with the netlist, by 0.27 ns against 0.40 ns in run
r15, and both trees stay under the 3.5 ns limit. The leaf bounds keep the
clusters of a given placement from jumping (section 1), but one tie net
changed the placement itself, and with it the tree. A tree that does not
move with the placement would need the sinks clustered before placement or
the trunk built by hand, which this grade does not do.

4 Not checked
=============

The trees of section 1 were not routed. The trial patch's layout was not
signed off.
