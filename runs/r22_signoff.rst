..
   ==========================================================================
   r22_signoff.rst : sign-off with SRAM outputs buffered, runs r22 and f10
   ==========================================================================

============================================================
Runs r22 and f10: sign-off with the routed-stage load repair
============================================================

1 Cause and fix
===============

In runs r21 and f09 the base failed the sign-off's electrical check on one
net. u_ram_ssc1.u_macro/dout0[29] drove 30.79 fF at ss against the SRAM
view's 27.56 fF, because its one load, the read register, lay at the end of
146.6 um of routed wire. Repair after placement estimates that wire and
cannot size a macro, so nothing after it saw the load.

The repair stage on the routed database (flow/electrical_eco.tcl, which
until now sized slow drivers only) now also extracts the routed layout with
the kit's max RC rules, as sign-off's slow corner does, and puts a buf_4
at every SRAM output whose load passes 80% of the view's limit. Only the new
buffer may move while it is legalised, and only its nets are routed again.
On the layout of run r21 that extraction read 29.01 fF on dout0[29] against
sign-off's 30.79 fF, and the next SRAM output 18.76 fF, so the margin of 20%
takes that one net and none other. The buffer landed 7 um from the pin and
drives the 28.9 fF of wire to the register. The final revision's layout
has no SRAM output over 80% and was left as it was.

::

   ELECTRICAL ECO u_ram_ssc1.u_macro/dout0[29] load 29.01 fF, limit 27.56 fF
   ELECTRICAL ECO clkbuf_0_u_buf__0002_ (sky130_fd_sc_hd__inv_16) has no stronger cell in its family, left as it is
   ELECTRICAL ECO u_ram_ssc1.u_macro/dout0[29] buffered by eco_load_010033
   ELECTRICAL ECO 0 drivers sized, 1 SRAM outputs buffered, no slew over 0.75 ns left

The stage runs after every detailed route, and a content hash over its
script and margin makes the routed stage run again when either changes.

2 Run
=====

One ``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
7308316, with the locked files beside it and the build folder linked
outside the clone, at the flow's own thread counts, with no other job on
the machine. Two earlier attempts in the same build folder were stopped:
in the first the out-of-memory killer ended the base's sign-off command
while a mutant check of another build shared the machine, and in the second
it ended the mutant check's equivalence step, so that two mutants went
unclassified and control fell to 12 of 20. Neither attempt changed the
layouts, which the content hashes then kept.

The project's checks passed on both revisions (insertion, scan flush,
four-state run, routed netlist proved register by register, every
random-cycle point proved, hand-off views with 0.00 ps of port-slack
difference, pin check against doc/pins.rst), except the final revision's
floorplan check, whose utilization of 48.3% misses its band of 46 to 48%
(signoff/pending, utilization_final).

3 Sign-off command
==================

The lines below are the sign-off command's check lines of the base.

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 25 s
   PASS  crossings    7 of 7 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  antenna      1 of 1 items passed, 112 s
   PASS  grid         7 of 7 items passed, 166 s
   PASS  bench        16 of 16 items passed, 369 s
   PASS  placement    4 of 4 items passed, 374 s
   PASS  parasitics   3 of 3 items passed, 410 s
   PASS  electrical   19 of 19 items passed, 410 s
   PASS  corners      12 of 12 items passed, 411 s
   PASS  slack        48 of 48 items passed, 412 s
   PASS  macros       7 of 7 items passed, 428 s
   PASS  coverage     3 of 3 items passed, 511 s
   PASS  routing      6 of 6 items passed, 558 s
   PASS  constrained  19 of 19 items passed, 729 s
   PASS  exceptions   3 of 3 items passed, 729 s
   PASS  sdc          23 of 23 items passed, 729 s
   PASS  clocks       16 of 16 items passed, 729 s
   PASS  power        4 of 4 items passed, 759 s
   PASS  ir           2 of 2 items passed, 909 s
   PASS  gatesim      24 of 24 items passed, 941 s
   PASS  lvs          10 of 10 items passed, 952 s
   PASS  rtl          7 of 7 items passed, 1126 s
   PASS  drc          3 of 3 items passed, 1236 s
   PASS  mutants      2 of 2 items passed, 1380 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srch_90: 30 passed; not applicable: frozen, levels, faults, record

The lines below are those of the final revision.

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    6 of 6 items passed, 31 s
   PASS  antenna      1 of 1 items passed, 90 s
   PASS  bench        16 of 16 items passed, 112 s
   PASS  grid         7 of 7 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  placement    4 of 4 items passed, 158 s
   PASS  crossings    7 of 7 items passed, 199 s
   PASS  parasitics   3 of 3 items passed, 245 s
   PASS  electrical   19 of 19 items passed, 348 s
   PASS  corners      12 of 12 items passed, 352 s
   PASS  slack        48 of 48 items passed, 356 s
   PASS  exceptions   3 of 3 items passed, 459 s
   PASS  constrained  19 of 19 items passed, 459 s
   PASS  clocks       16 of 16 items passed, 459 s
   PASS  sdc          23 of 23 items passed, 459 s
   PASS  power        4 of 4 items passed, 460 s
   PASS  macros       7 of 7 items passed, 470 s
   PASS  coverage     3 of 3 items passed, 647 s
   PASS  lvs          10 of 10 items passed, 826 s
   PASS  ir           2 of 2 items passed, 920 s
   PASS  routing      6 of 6 items passed, 960 s
   PASS  gatesim      24 of 24 items passed, 1104 s
   PASS  drc          3 of 3 items passed, 1238 s
   PASS  rtl          7 of 7 items passed, 1272 s
   PASS  mutants      2 of 2 items passed, 1526 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srch_final_90: 30 passed; not applicable: frozen, levels, faults, record

The worst SRAM output of the base is now u_ram_prf0.u_macro/dout0[26] at
19.78 fF at ss, and that of the final revision u_ram_ssc0.u_macro/dout0[12]
at 20.79 fF. The final revision's layout is that of run f09, so its figures
repeat those of f09. Both runs wrote their figures into runs/signoff.csv
(``--record``). The base's setup slack, hold slack, cell area and wire
length moved in the fifth digit, its power not at all. The benches took
33 s (base) and 40 s (final), 73 s together against the 40 s target
(signoff/pending). The base's routed picture is runs/r22_routed_small.png,
and the final revision's runs/f10_routed_small.png, equal to f09's.

4 Figures
=========

The table below gives the main figures of both revisions against runs r21
and f09.

============================ ================= ============== ============== ==============
Figure                       r21               r22            f09            f10
============================ ================= ============== ============== ==============
Verdict                      FAIL (electrical) PASS           PASS           PASS
Worst SRAM output, ss (fF)   30.79             19.78          not read       20.79
Power, workload_90 (mW)      78.7              78.7           82.4           82.4
Setup slack (ns)             +0.301            +0.301         +1.018         +1.018
Hold slack (ns)              +0.113            +0.113         +0.103         +0.103
Clock-pin slew, typical (ps) 141.9             141.9          130.7          130.7
Insertion, ss max RC (ns)    3.051             3.051          2.993          2.993
Static IR drop               0.23%             0.23%          0.23%          0.23%
Mutants, control             14 of 20          16 of 20       14 of 20       16 of 20
Utilization                  44.4%             44.4%          48.3%          48.3%
============================ ================= ============== ============== ==============

5 Not checked
=============

No release run was made. The margin of 20% rests on one net's reading,
where sign-off read 6% more load than the stage's extraction.
