..
   ==========================================================================
   synthesis_sizing.rst : first synthesis and the choice of DESP_PER_GEN
   ==========================================================================

===================================
Run record: first synthesis sizing
===================================

1 Purpose
=========

The first synthesis of the whole RTL counts the cells at the accepted values of
DESP_PER_GEN, so that the parameter can be set by the plan's rule (nearest to
36,000 cells among the values whose path search meets its scaled limit).

2 Runs
======

The synthesis tool was run on the committed RTL at the functional SDC, the
slow-corner library and the typical SRAM view, once by flags with registers
free for DESP_PER_GEN 4, 6 and 8 (four threads each), and once through the
flow's synthesis script with registers kept at the value chosen. The table
gives what each run printed.

============= ======= ========== ============= ====================================
DESP_PER_GEN  Cells   Registers  Area (um2)    Run
============= ======= ========== ============= ====================================
4             49,377  17,608     3,179,951     flags, registers free
6             53,783  19,064     3,235,632     flags, registers free
8             58,759  20,566     3,297,898     flags, registers free
4             46,888  18,006     3,196,437     flow script, registers kept
============= ======= ========== ============= ====================================

Areas include the nine macros (2,560,869 um2). The runs by flags were made
before the flow script had its register settings, so they are compared with
each other only.

3 Decision
==========

Every value is above 36,000 cells, and the count falls by about 2,300 cells
for each despreader fewer per generator. DESP_PER_GEN is therefore 4, the
lowest accepted value, and the plan's size is corrected to about 47,000 cells.
Path search then takes four passes, about 6,740 cycles against the scaled
limit of 9,000.

The largest units are the matched filter (10,186 cells, of which 5,615 are
registers in its sample window and adder stages), the 32 despreaders (7,552)
and the SSC correlator (6,546). None was shrunk.

4 Open
======

The flow script's run gives a worst slack of -5.3 ns by ideal clocks and
fan-out wire estimates before any repair, on a despreader's symbol sum. It is
judged at placement, not here.
