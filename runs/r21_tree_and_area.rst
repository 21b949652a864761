..
   ==========================================================================
   r21_tree_and_area.rst : tree and area of the mended RTL's layouts
   ==========================================================================

====================================================
Run r21: clock tree and utilization after the mends
====================================================

1 Insertion on the kit's max RC rules
=====================================

The insertion check now extracts the routed layout with the kit's rules of
each corner, max RC at ss, as sign-off does. On the layouts of the RTL
before the mends, built with the flow of run r20, it read the following at
ss, against 3.092 and 3.412 ns with the platform's nominal rules in runs r20
and f08.

::

   base   PASS  ss_100C_1v60  srch_func clk  18266 sinks  earliest 2.853  latest 3.244  spread 0.391
   final  FAIL  ss_100C_1v60  srch_func clk  19983 sinks  earliest 3.139  latest 3.597  spread 0.458

The final revision's latest pins were the cfg_rx and scheduler registers
in the east column. Along that path the tree's own estimate and the routed
arrival parted in the lower levels, where small buffers drive long wires:
2.279 against 2.389 ns at a buf_8 of level 7, 2.624 against 2.815 ns at a
buf_4 of level 8, 3.329 against 3.597 ns at the register. The routed wires
there ran within 1.5 times their bounding box, so the excess is the max RC
extraction of ordinary wires, not detours.

2 Tree settings
===============

The tree builder's result moves with small changes of the netlist. The
scheduler's mends alone took the base's routed tree from 3.244 to 3.600 ns
with the flow unchanged. Trees were built outside the flow on the placed
databases, with the same commands as the tree step and placement wires,
and the latest arrival at ss was read at every flop and SRAM clock pin. The
table below gives the settings tried on the placements of the scheduler's
mends (base and final revision), each for the reason given.

=================================== =========== =========== =====================================
Setting (aim, cluster sinks, um)    Base        Final       Reason
=================================== =========== =========== =====================================
200 ps, 30, 120 (run r20 at 150)    2.947 ns    3.580 ns    as built
200 ps, 30, 120, full clock NDR     (not built) 3.580 ns    wider clock wires; the estimate is
                                                            unchanged
200 ps, 64, 200                     (not built) 3.355 ns    leaves of 8 to 12 sinks behind each
                                                            gate made the tree 12 levels deep
250 ps, 30, 120                     2.951 ns    3.186 ns    fewer levels; the typical slew was
                                                            misread then (below)
250 ps, 64, 200                     2.986 ns    3.074 ns    both
=================================== =========== =========== =====================================

The flow first took 250 ps, 64 sinks and 200 um. On the scheduler's mends
the routed trees came to 3.035 ns (base) and 3.155 ns (final revision) at
ss with max RC. A reading of clock-pin slew at typical that put these trees
at 98 to 115 ps was wrong: that script extracted the wires but never read
them back, so the timer saw no wire. The first release attempt's sign-off
of the base then failed its clocks check:

::

   FAIL  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 158.19 ps (at most 150), u_buf.window[125]$_DFF_P_/CLK; 354 of 18421 pins over

A reading with the wires read back from a SPEF gave 163.7 ps on that
layout, close to sign-off's. Sign-off's typical slew at the pins is about
0.62 times the slew at ss with placement wires at the tree step (158 ps for
the 250 ps aim, 102.5 ps for 150 ps in run r20). An aim of 200 ps made the
trees of the mended RTL 0.1 to 0.25 ns later (3.177 and 3.245 ns at the tree
step against 2.997 and 3.530 ns before the rebuild), and no retry of that
family came under 3.1 ns in the final revision. Sizing up the leaves over
200 ps at ss in their own family, round by round, took the base's worst
sink slew at ss from 0.255 to 0.219 ns and its latest arrival from 2.997 to
3.033 ns, since larger leaves load their parents. The flow now chooses the
tree by its latest arrival and sizes the leaves of the chosen tree.

With the link's mends and slew repair at 15% (section 3), the final
revision's first tree came to 3.530 ns with placement wires and 3.639 ns
routed. On that placement other settings gave 3.245 ns (200 ps, 64, 200),
3.088 ns (225 ps, 64, 200) and 3.178 ns (250 ps, 30, 120). The tree step
therefore builds the tree again, with the next of four fixed settings,
while the latest arrival exceeds 3.1 ns (flow/tree_choice.tcl).

In the build of runs r21 and f09 the base kept its first tree (2.997 ns with
placement wires, 3.033 ns once its leaves were sized) and the final
revision's tree was built again at 225 ps (2.863 ns, then 2.906 ns). They
routed to 3.051 and 2.993 ns at ss with max RC. Sign-off's clocks check of
the base read 141.9 ps of clock-pin slew at typical on that layout, run
alone before the sign-off run.

Two repairs of the routed tree were tried on the final revision's layout of
3.597 ns and not kept. Sizing up the slowest stage on each late pin's path,
round by round, brought 1,157 pins over 3.40 ns to 390 and then stalled,
since each larger input loads the stage above and slows the branch beside
it. Evening out the routed tree on skew moved the earliest pins later and
the latest to 3.579 ns (spread 0.230 ns).

3 Utilization
=============

The floorplan check holds the final revision to 46 to 48% of the core less
the macros, around the specification's 47%. The table below gives the parts
of the final revision's routed area in the build of runs r21 and f09 (48.4% by the
counting of this record, 48.3% by the check's).

======================== ======= ============ =======
Part                     Cells   Area (um2)   Share
======================== ======= ============ =======
Flops and clock gates    20,297  581,831      29.6%
Synthesized logic        34,561  267,713      13.6%
Taps                     24,415  30,548       1.6%
Setup repair buffers     3,839   22,538       1.1%
Slew repair              2,751   19,474       1.0%
Clock tree               1,708   19,026       1.0%
Hold repair              937     5,431        0.3%
Other repair, diodes     760     4,404        0.2%
======================== ======= ============ =======

The setup repair after the tree starts at -1.40 ns with placement wires and
sizes up about 10,000 cells (+0.7% of the design's area) before it buffers.
Three attempts at recovering area were made, on the final revision's
databases outside the flow:

* Downsizing off the critical paths after the global-route repair
  (repair_timing -recover_power 100): 559 um2 less (0.03%), with the worst
  slack down from +0.91 to +0.15 ns. Not kept.
* The repair's price of area against period at a quarter and a half of its
  default, on the tree step: within 1,700 um2 of the default. A negative
  setup margin of 0.3 or 0.6 ns saved 1,600 um2 and left the slack
  negative. Not kept.
* Slew repair after placement with 15% in hand instead of 30%, since the
  routed database now gets its own slew stage: 4,185 buffers in place of
  5,289, 7,800 um2 or 0.4%. Kept (flow/config.mk). In the build of runs r21 and f09
  the slew stage found one driver of the base over 0.625 ns, the window
  gate's root inverter (inv_16, 0.68 ns), which has no stronger cell and
  stays under the SDC's 0.75 ns, and none in the final revision.

The final revision stays over the band, and the item stands in
signoff/pending as utilization_final.

4 Not checked
=============

The trees of section 2 other than the flow's were not routed. The tree
settings were not tried on more placements than those named.
