..
   ==========================================================================
   r04_clock_tree.rst : clock tree and its repair
   ==========================================================================

=====================================
Run r04: clock tree
=====================================

1 Cause
=======

The plan (section 8) asks for a trunk from the south clk pin up the channel
between macro columns 1 and 2, branches along both horizontal channels and the
east column, clock gates near the trunk taps and SRAM clk0 pins balanced with
the flops, all within 3.5 ns at the slow corner and 3.0 ns as the aim of the
base. The first tree was built by hand to that drawing: four clkbuf_16 on the
trunk and a centre buffer feeding taps in channels A and B and two taps in the
east column, every clock gate moved beside its tap, and the tree builder given
the tap and gate nets alone.

2 Trials
========

The tree builder treats each listed net as a tree of its own and balances none
of them against the others. It also took each gate's clock pin as a leaf of
its tap, so that the 4,105 registers behind the matched filter's window gate
came a whole subtree late:

::

   clk_tap_a  Latency 1719.2 - 1751.6 ps      (builder, per tap net)
   clk_tap_b  Latency 1387.8 - 1401.5 ps
   u_psc_mf window gate CLK  3.667 ns, tap a output 2.005 ns
   clk  2.71 min  5.77 max  3.06 skew        (ss_100C_1v60, late derate)

The centre buffer also drove some 2.5 mm of wire to the four taps, with a slew
of 0.6 to 0.8 ns at their inputs. Listing the gated nets first changed nothing.
The other builds below were tried on the same placement, each for the reason
given. Latency is the earliest early to the latest late arrival at the slow
corner with placement wires, before timing repair.

================================================ ============== ======== ============= ==============
Build                                            Latency (ns)   Spread   Setup (ns)    Hold, ss (ns)
================================================ ============== ======== ============= ==============
Hand trunk and taps, gates at the taps           2.71 to 5.77   3.06     -0.20         -2.10
Hand trunk to the centre, builder below it       3.84 to 4.39   0.55     +0.15         -0.36
Builder from the pin, -max_skew 0.25             3.20 to 3.63   0.43     +0.14         -0.28
Same, clock buffer cells only                    4.62 to 5.18   0.57     -0.06         -0.51
Same, clock gates cloned by the builder          4.11 to 4.66   0.56     +0.09         -0.30
Builder from the pin, gates moved to the taps    2.83 to 3.25   0.43     +0.16         -0.18
Builder from the pin, its own skew bound (kept)  2.42 to 2.86   0.44     +0.21         -0.11
================================================ ============== ======== ============= ==============

The skew bound of 0.25 ns made the builder hold back 359 ps for routing and
pad every branch, and the clock buffer family was slower per stage at ss than
the buf and inv cells that the builder picks. Moving the gates to the taps cost
0.4 ns, because the report FIFO and scheduler gates then drive their registers
from across the east column.

3 Fix
=====

The tree is built by the tree builder from the clk pin with its own bounds,
and the clock gates stay where placement puts them. The trunk of the plan
comes out of that build because the pin sits at the channel mouth. The root
inverter stands at the pin (1468.8, 5.4), the next level at (1425.5, 606.6) in
channel B, and from there the branches run west along channel B, up column
channel 0 into channel A, and east into the column. The window gate, the only
gate with a large tree, sits at (1470.2, 1191.4), on the trunk line in
channel A. The plan's rule of gates at the taps is therefore not followed for
the 50 small gates.

Timing repair waits for the tree (SKIP_CTS_REPAIR_TIMING). The POST_CTS hook
reads the functional SDC again after ``set ::clock_tree_built 1``, so that the
port budgets follow the tree, leaves scan_en free for the chains' hold
repair, repairs setup and hold (hold margin 0.15 ns) at both corners and
places again.

4 Results
=========

The project's insertion script (make check-insertion) reads the latest late
arrival at every flop and SRAM clk0 pin. Its results on this tree are given
below, with placement wires. Both modes give the same figures, since the tree
does not change with scan_en.

============== ========= ===================== ========== ===================== ==========
Corner         Clock     Arrival (ns)          Spread     SRAM clk0 (ns)        Sinks
============== ========= ===================== ========== ===================== ==========
ss_100C_1v60   clk       2.703 to 2.854        0.151      2.703 to 2.829        17,908
tt_025C_1v80   clk       1.557 to 1.638        0.082      1.557 to 1.634        17,908
ff_n40C_1v95   clk       1.080 to 1.143        0.062      1.080 to 1.133        17,908
ss_100C_1v60   smp_clk   0.680 to 0.684        0.004      none                  100
============== ========= ===================== ========== ===================== ==========

The same script against a cap of 0.5 ns (make check-insertion-fails) failed
on clk at every corner and mode, as it must. The step results are compared below with the
detailed placement of run r03.

=========================== ============ ============
Figure                      r03 placed   r04 tree
=========================== ============ ============
Cells                       78,211       80,098
Cell area (um2)             822,524      843,707
Clock tree cells            none         1,756
Hold buffers                none         512
Worst setup, ss func (ns)   +0.40 ideal  +0.75
Worst setup, ss shift (ns)  not timed    +0.58
Worst hold, ff func (ns)    not timed    +0.15
Worst hold, ff shift (ns)   not timed    +0.15
Step time                   about 1 min  47 s
=========================== ============ ============

The timer's own skew report gives 2.43 ns at ss for clk, because it counts the
window gate's clock pin, which the tree clocks 2.1 ns early on purpose.

5 Not covered
=============

Arrivals rest on placement wires and the SRAM's typical view (derated by 10%),
so they are estimates. test_mode stayed under case analysis in the repair of
this run, and run r05 shows what that left. Clock slew and the port register
spread were not judged against the sign-off limits.
