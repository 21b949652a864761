..
   ==========================================================================
   r15_port1_tie.rst : port-1 clock tied high, both revisions
   ==========================================================================

============================================
Runs r15 and f05: port 1's clock tied high
============================================

1 Change
========

Design review finding 28 (Medium) held that port 1 of each SRAM, with clk1
tied low and csb1 tied high, never registers its select. In the macro's
netlist (control_logic_r) the port-1 word line enable is clk1 low AND the
registered select, buffered, and the sense enable takes the same term. With
clk1 held low and no edge, the select register keeps its power-up value, and
a value of 1 leaves one port-1 word line and its sense amplifiers on for as
long as the chip runs.

Commit a535415 ties clk1 high instead. The inverted clock is then 0, so the
word line and sense enables stay off whatever the select register holds.
csb1 stays high and addr1 at 0. Synthesis ties clk1 and csb1 to one high
net, which the flow splits into the same 99 port-1 tie nets as before.

The same branch carries three changes that leave the netlist as it was: the
case reset_pick in both benches, the SRAM wrapper's assertion written against
``$past(cs)`` (the synthesized netlist kept its hash), and ``make
assertion-fails`` in CI.

2 Layout
========

Both revisions were rebuilt from synthesis with the flow unchanged. The tree
builder gave the base a different tree from the same settings: 2,017 clock
buffers in place of 1,193, leaf fanouts mostly 6 to 12 in place of 20 to 30,
and a path depth of 10 to 12 in place of 8 to 11. The builder trades skew
for timing and its leaf clusters are not bounded in flow/config.mk, so a
change in one net can move the whole tree. The base's insertion rose by
0.40 ns and stays under the 3.5 ns limit. The final revision's tree came out
shorter than before.

The project's checks on the routed layouts gave the figures below, against
runs r14 and f04 of release 1.1.

================================== ============= ============= ============= =============
Check                              r14 (base)    r15 (base)    f04 (final)   f05 (final)
================================== ============= ============= ============= =============
Utilization                        44.4%         44.1%         47.5%         47.7%
Insertion, latest at ss            2.906 ns      3.302 ns      3.137 ns      2.973 ns
Insertion spread at ss             0.410 ns      0.341 ns      0.323 ns      0.314 ns
Clock buffers of clk (tree step)   1,193         2,017         1,867         1,638
Port-1 tie nets (make check-ties)  99            99            99            99
Scan flush                         8 chains      8 chains      8 chains      8 chains
Four-state run                     BENCH PASS    BENCH PASS    BENCH PASS    BENCH PASS
================================== ============= ============= ============= =============

3 Sign-off
==========

make signoff ran on commit 01ef93d in the working tree, with build/ holding
the layouts above. The base's run passed 30 checks and failed only record,
since the routed wire length fell 8.5% from the figure recorded at release
1.1:

::

   FAIL  record       18 of 19 items passed, 0 s
           fail wire_length_um: 2.7678e+06, recorded as 3.0251e+06 (within 6.05e+04)
   SIGNOFF FAIL srch (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

The final revision's run (``make signoff-final SIGNOFF_FLAGS=--record``) and
a second run of the base's sign-off on the same layout, both with
``--record``, wrote runs/signoff.csv anew and gave the verdicts below. A run
that records compares nothing, so record stands as not applicable.

::

   $ make signoff-final JOBS=8 SIGNOFF_FLAGS=--record
   ...
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        16 of 16 items passed, 65 s
   PASS  frozen       4 of 4 items passed, 504 s
   PASS  power        4 of 4 items passed, 1478 s
   PASS  mutants      2 of 2 items passed, 2395 s
   PASS  rtl          7 of 7 items passed, 2505 s
   PASS  drc          3 of 3 items passed, 2855 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS srch_final: 31 passed; not applicable: levels, faults, record

   $ signoff run signoff/srch.toml -j 8 --record --out build/signoff/full
   ...
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        15 of 15 items passed, 71 s
   PASS  power        4 of 4 items passed, 1202 s
   PASS  rtl          7 of 7 items passed, 2111 s
   PASS  mutants      2 of 2 items passed, 2201 s
   PASS  drc          3 of 3 items passed, 2486 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS srch: 30 passed; not applicable: frozen, levels, faults, record

The base's second run gave the same figures as its first. The sign-off
runs took 48 minutes (final revision) and 41 minutes (base) on eight cores,
beside other work on the machine.
The main figures of the sign-off are listed below.

================================== ============= ============= ============= =============
Figure                             r14 (base)    r15 (base)    f04 (final)   f05 (final)
================================== ============= ============= ============= =============
Power, workload, tt_025C_1v80      70.93 mW      71.15 mW      73.93 mW      73.50 mW
Clock tree part                    14.95 mW      15.18 mW      16.20 mW      15.77 mW
Setup slack, worst                 +0.621 ns     +0.839 ns     +0.545 ns     +0.661 ns
Hold slack, worst                  +0.108 ns     +0.103 ns     +0.072 ns     +0.092 ns
Clock-pin slew, typical            131.4 ps      117.4 ps      129.0 ps      124.2 ps
Wire length                        3.025 m       2.768 m       2.914 m       2.936 m
Coverage, lines and branches       98.1, 96.9%   98.1, 96.9%   98.2, 97.2%   98.2, 97.2%
Mutants, all and control           90, 70%       93, 70%       90, 75%       93, 75%
Static IR drop                     0.20%         0.19%         0.20%         0.20%
================================== ============= ============= ============= =============

4 Mutants
=========

The sign-off's mutant check caught mutant 1 of the base (mutant 2
of the final revision) in the case reset_pick, as the fourth mutant run
record expected. The survivors of these runs are listed below.

========= ================================================ ================================
Revision  Survivors                                        Settled outside the check
========= ================================================ ================================
Base      5, 16, 90, 93, 94, 100, 106, 109                 16, 106 proved; 90, 94 by lemma;
                                                           109 by assertion
Final     6, 16, 90, 93, 94, 101, 108                      16, 108 proved; 90, 94 by lemma
========= ================================================ ================================

Mutant 109 (deselect_pending stuck at 0) breaks the assertion
deselect_after_access in all eleven base runs (commit f71a07d) and in the
workload run of ``make assertion-fails`` (run record assertion_fails), but
the sign-off's mutant check reads the RTL without its assertions, so the
base's control mutants stay at 14 of 20, the limit. Mutants 5, 93 and 100
(final 6, 93 and 101) stay argued only (the fourth mutant run record,
section 4).

5 Not checked
=============

No simulation model of the SRAM shows port 1's word line, so the change
rests on the macro's netlist as read and on the sign-off's equivalence,
gate-level and layout checks. The tree's leaf clusters were not bounded,
and no run compared bounded clusters. Neither run used ``--release``.
