..
   ==========================================================================
   scan_shift_first.rst : first scan flush of the routed netlist
   ==========================================================================

===================================
Run record: first scan flush
===================================

1 Run
=====

``make scan-shift`` simulates the routed netlist (run r06) with the kit's cell
models, scan_en and test_mode high and both clocks at the 50 ns shift period.
It shifts a pseudo-random pattern into all eight chains for 8,192 cycles and
checks that every bit leaves scan_out exactly one chain length later, with the
lengths that the floorplan check counted (100 flops in chain 0 on smp_clk,
2,557 in each of chains 1 to 7 on clk).

.. code-block:: text

   +length0=100 +length1=2557 ... +length7=2557
   SCAN PASS 8 chains flushed over 8192 cycles

2 Bad input
===========

``make scan-shift-fails`` ties the scan data pin of one flop low in a copy of
the netlist. The flush then fails, as it must:

.. code-block:: text

   SCAN ERROR chain 1 cycle 2557: got 0, expected 1
   SCAN FAIL 2865 errors

3 Not covered
=============

Capture through the scan flops, lockup between domains and the shift timing
are not simulated; timing is the sign-off's. The netlist is the detailed
route's, before fill and the final stage.
