..
   ==========================================================================
   r03_synthesis_margin.rst : synthesis margin on the adder chains
   ==========================================================================

=====================================
Run r03: synthesis margin
=====================================

1 Cause
=======

After r02 the worst placed path was a ripple chain of eleven full adders in
the matched filter, each about 0.91 ns at the slow corner, which synthesis had
built just fast enough by its own estimate of the layout:

::

   Startpoint: u_psc_mf.outer_i[1][1]$_DFF_P_
   Endpoint: u_psc_mf.corr_i[11]$_DFF_P_
   ...   12.506   data arrival time
         -0.070   slack (VIOLATED)

The despreader accumulator and the scan muxes of the enable flops
(sedfxtp, 0.93 ns setup) sit just as close to the period.

2 Fix
=====

Synthesis now aims at a late derate of 10%, 5% over the layout's, so that
placement wires and the scan muxes find some time left. The cell area moved
by less than 0.1%.

3 Results
=========

The table below gives the placed results before and after, at DESP_PER_GEN 4,
with the same outline and flow.

=========================== ============ ============
Figure                      Before       After
=========================== ============ ============
Synthesized cells           46,356       46,664
Synthesized area (um2)      633,799      635,940
Placed cell area (um2)      822,444      822,524
WNS at ss_100C_1v60 (ns)    -0.07        +0.40
TNS (ns)                    -0.07        0.00
Channel B density           54.6%        53.8%
East column, lower          46.4%        46.5%
=========================== ============ ============

The same flow at DESP_PER_GEN 8 placed 987,856 um2 (51.6% utilization, over
the 47% bound) with a WNS of -0.28 ns.

The netlist of this layout was proved equal to the RTL in two steps: the
synthesized netlist against the RTL (mode replace, guided by the synthesis
stages, 30 s) and the placed netlist against the synthesized one, register by
register with scan_en held at 0 (3 s).

4 Not covered
=============

The clock tree is not built, so skew and the 3.5 ns insertion cap are
unchecked and the 0.40 ns of slack is before any clock skew.
