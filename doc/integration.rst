..
   ==========================================================================
   integration.rst : notes for chip integration of srch
   ==========================================================================

=================================
Bussum-SRCH integration notes
=================================

1 Block summary
===============

srch is a hard block of 2,707.56 x 1,683.68 um (core 2,700.2 x 1,678.24 um)
with nine SRAM macros. It
runs on the core clock clk (75 MHz) and the front end's sample clock smp_clk
(7.68 MHz), which are asynchronous. Both revisions share the outline and every
pin, so the chip floorplan does not change between them.

2 Pins and edges
================

The sample interface sits on the west edge, both AXI4-Stream links on the east
edge, and clock, reset and scan on the south edge, with clk at the mouth of the
channel between macro columns 1 and 2. The exact pin positions are in the
block's LEF, and the pin comparison between the revisions is part of the
hand-off.

3 Timing budgets
================

The budgets below count from the mean clock arrival at the block's registers,
except the sample interface, which counts from smp_clk at its pin because the
front end forwards the clock with the data.

================== ========== ====================== ==============================
Interface          Mode       Budget inside srch     Outside (driver and load)
================== ========== ====================== ==============================
s_axis, m_axis     func       5.3 ns input, output   buf_4 driver, 20 fF load
smp_valid, i, q    func       55 ns from smp_clk pin buf_4 driver
scan_in, scan_out  shift      10 ns at 20 MHz        buf_4 driver, 20 fF load
clk, smp_clk                                         clkbuf_8 driver
================== ========== ====================== ==============================

The clock insertion delay inside the block is at most 3.5 ns to every flop and
SRAM clock pin at the slow corner, so that it balances with the front end and
the packet router on the same core clock.

4 Resets and test
=================

rst_n and smp_rst_n are asynchronous and active low, with the minimum lengths
of the interface specification. The packet router must drop a report that
rst_n cut, and a configuration packet cut by rst_n must be sent again from its
header. test_mode bypasses the reset synchronizers and must be static. Eight
scan chains run at 20 MHz with scan_en high, chain 0 on smp_clk.

5 Power
=======

The block's supplies are its met5 straps, which belong to the chip grid. The
chip grid must feed them with the static drop inside the block under 3% per
rail at the workload's power and 3 mW per SRAM. Sign-off feeds each strap only
at its west and east ends, where the chip grid enters the block.

6 Hand-off views
================

make handoff writes the views below from the final layout into
build/flow/handoff. Parasitics come from the platform's extraction rules, and
the Liberty views of each corner from that corner's SPEF, with the SRAMs'
typical timing at every corner.

================================ ============================================
File                             Content
================================ ============================================
srch.gds                         Layout with the SRAMs merged
srch.v                           Final netlist, scan included
srch.lef                         Abstract with pins and blockages
srch_CORNER.lib                  Timing view for ss_100C_1v60, tt_025C_1v80
                                 and ff_n40C_1v95
srch_CORNER.spef                 Parasitics of each corner
srch_func.sdc, srch_shift.sdc    Constraints of both modes
================================ ============================================

7 Status
========

These notes hold for the design as specified. Measured figures, and what is
closed and what is open, are in the README and the run records.
