..
   ==========================================================================
   r21_signoff.rst : sign-off of the mended RTL's layouts, runs r21 and f09
   ==========================================================================

==================================================
Runs r21 and f09: sign-off of both revisions
==================================================

1 Run
=====

One ``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
ca85b31, with the locked files beside it and the build folder linked
outside the clone, at the flow's own thread counts. It built the base from
synthesis to the GDS, ran the project's checks and the hand-off views on
it, then the sign-off command, and did the same for the final revision
from the base's floorplan. The base's part took 34 minutes, the final
revision's 43. The flow gave the same trees, slew stages,
utilization and insertion as the build of main from which the committed
hand-off views came, and the sign-off's rebuilt check found those views
equal.

The project's checks of the run ended as follows. Both insertion checks
passed (latest 3.051 ns in the base, 2.993 ns in the final revision, at ss
with max RC), as did both scan flushes, four-state runs, the routed
netlists' proofs (EQUIVALENT register by register, and every random-cycle
point proved) and the pin check against doc/pins.rst. The base's floorplan
check passed at 44.4%; the final revision's failed its utilization at 48.3%
(signoff/pending, utilization_final). make signoff then listed the two
misses and failed:

::

   checks that failed:
   signoff run signoff/srch_90.toml
   check-floorplan REVISION=final LAYOUT_STAGE=route

2 Sign-off command
==================

The lines below are the sign-off command's check lines of the base.

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  antenna      1 of 1 items passed, 88 s
   PASS  placement    4 of 4 items passed, 97 s
   PASS  crossings    7 of 7 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  grid         7 of 7 items passed, 199 s
   PASS  bench        16 of 16 items passed, 438 s
   PASS  parasitics   3 of 3 items passed, 441 s
   FAIL  electrical   15 of 19 items passed, 442 s
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_ram_ssc1.u_macro/dout0[29] 30.79 fF (at most 27.56)
           fail capacitance/func/tt_025C_1v80: 1 pins over; worst u_ram_ssc1.u_macro/dout0[29] 29.47 fF (at most 27.56)
           fail capacitance/shift/ss_100C_1v60: 1 pins over; worst u_ram_ssc1.u_macro/dout0[29] 30.79 fF (at most 27.56)
           fail capacitance/shift/tt_025C_1v80: 1 pins over; worst u_ram_ssc1.u_macro/dout0[29] 29.47 fF (at most 27.56)
   PASS  corners      12 of 12 items passed, 443 s
   PASS  slack        48 of 48 items passed, 444 s
   PASS  coverage     3 of 3 items passed, 454 s
   PASS  power        4 of 4 items passed, 539 s
   PASS  routing      6 of 6 items passed, 672 s
   PASS  macros       7 of 7 items passed, 706 s
   PASS  exceptions   3 of 3 items passed, 783 s
   PASS  constrained  19 of 19 items passed, 784 s
   PASS  sdc          23 of 23 items passed, 784 s
   PASS  clocks       16 of 16 items passed, 784 s
   PASS  lvs          10 of 10 items passed, 794 s
   PASS  ir           2 of 2 items passed, 830 s
   PASS  gatesim      24 of 24 items passed, 872 s
   PASS  rtl          7 of 7 items passed, 1093 s
   PASS  drc          3 of 3 items passed, 1206 s
   PASS  mutants      2 of 2 items passed, 1338 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL srch_90 (not signed off): 29 passed; failed: electrical; not applicable: frozen, levels, faults, record

The lines below are those of the final revision.

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  crossings    7 of 7 items passed, 107 s
   PASS  placement    4 of 4 items passed, 118 s
   PASS  parasitics   3 of 3 items passed, 177 s
   PASS  electrical   19 of 19 items passed, 178 s
   PASS  corners      12 of 12 items passed, 178 s
   PASS  slack        48 of 48 items passed, 180 s
   PASS  grid         7 of 7 items passed, 208 s
   PASS  antenna      1 of 1 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  coverage     3 of 3 items passed, 374 s
   PASS  macros       7 of 7 items passed, 413 s
   PASS  exceptions   3 of 3 items passed, 542 s
   PASS  bench        16 of 16 items passed, 542 s
   PASS  clocks       16 of 16 items passed, 542 s
   PASS  sdc          23 of 23 items passed, 542 s
   PASS  constrained  19 of 19 items passed, 542 s
   PASS  routing      6 of 6 items passed, 878 s
   PASS  power        4 of 4 items passed, 982 s
   PASS  lvs          10 of 10 items passed, 985 s
   PASS  gatesim      24 of 24 items passed, 1060 s
   PASS  ir           2 of 2 items passed, 1100 s
   PASS  drc          3 of 3 items passed, 1273 s
   PASS  rtl          7 of 7 items passed, 1313 s
   PASS  mutants      2 of 2 items passed, 1486 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srch_final_90: 30 passed; not applicable: frozen, levels, faults, record

The base failed electrical on one net. u_ram_ssc1.u_macro/dout0[29] drives
30.79 fF at ss and 29.47 fF at tt against the SRAM view's 27.56 fF. Its
one load, the read register u_ram_ssc1.rdata[29], lies at the end of
146.6 um of routed wire. Repair after placement saw a single load within
the limit on placement wires, and no later stage repairs a macro's output.
The same net passed in the layout of the same RTL with unsized leaves, whose
placement after the tree differed. The item stands in signoff/pending
(srch_90:electrical:capacitance/*).

Both runs wrote their figures into runs/signoff.csv (``--record``), since
the power of the base had moved from 80.7 to 77.5 mW in the first release
attempt on these trees, beyond the record check's 2%.

3 Figures
=========

The table below gives the main figures of both revisions against runs r20
and f08.

============================ ============== ================= ============== ==============
Figure                       r20            r21               f08            f09
============================ ============== ================= ============== ==============
Verdict                      PASS           FAIL (electrical) PASS           PASS
Power, workload_90 (mW)      80.7           78.7              84.2           82.4
Setup slack (ns)             +0.598         +0.301            +0.749         +1.018
Hold slack (ns)              +0.123         +0.113            +0.070         +0.103
Clock-pin slew, typical (ps) 102.5          141.9             96.8           130.7
Insertion, ss (ns)           3.092 (nom RC) 3.051 (max RC)    3.412 (nom RC) 2.993 (max RC)
Static IR drop               0.24%          0.23%             0.24%          0.23%
Bench on the RTL (s)         61             33                67             51
Utilization                  44.9%          44.4%             48.8%          48.3%
============================ ============== ================= ============== ==============

4 Not checked
=============

No release run was made on the recorded figures. The base's net over its
capacitance limit was not repaired.
