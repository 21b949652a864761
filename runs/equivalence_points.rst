..
   ==========================================================================
   equivalence_points.rst : proof of the RTL comparison's random-cycle points
   ==========================================================================

====================================================
Run record: next state of the random-cycle points
====================================================

1 Points
========

The sign-off's RTL comparison proves the routed netlist equal to the RTL
register by register and rests the registers that its proof leaves open on
64 random runs of 20,000 cycles. Both revisions were built from commit
c5c7bc4 (``make final`` and ``make final REVISION=final`` with four layout
threads, 3.5 and 4.4 minutes), and the comparison was run alone on each:

::

   signoff run signoff/srch.toml --only equiv,rtl -j 4 --out build/signoff/eq_base
   signoff run signoff/srch_final.toml --only equiv,rtl -j 4 --out build/signoff/eq_final

The base's run took 40 minutes and the final revision's 36. A first run of
the base was ended by the machine's memory limit while another sign-off ran
beside it, since the sign-off process held 18 GB. Both runs passed and noted
the points left to random cycles:

::

   PASS  rtl          7 of 7 items passed, 2296 s
           note: not a full proof: 9 of 55670 compare points rest on 20000 random cycles (u_energy.high_low_i[7], u_energy.high_low_i[8], u_energy.high_low_q[7] and 6 more)
   PASS  rtl          7 of 7 items passed, 2054 s
           note: not a full proof: 26 of 60821 compare points rest on 20000 random cycles (u_energy.high_low_i[7], u_energy.high_low_i[8], u_energy.high_low_q[7] and 23 more)

The registers item gave 18,365 of 18,374 next states proved in the base and
20,065 of 20,091 in the final revision. The table below lists the points of
each run's points.txt by register.

============================= ========= ============= ============== ===============================
Register                      Width     Base, bits    Final, bits    Next state in the RTL
============================= ========= ============= ============== ===============================
u_energy.high_low_i, _q       13        7, 8          7, 8           mag[12:7] x mag[6:0]
u_ssc_corr.high_low_i, _q     13        7, 8          7, 8           mag[12:6] x mag[5:0]
u_energy.weighted_high_low_i, 17        (none)        6 to 14        weighted_mag[16:8] x
_q                                                                   weighted_mag[7:0]
u_energy.ver_verified         1         0             (proved)       112 x ver_energy > threshold,
                                                                     under decide_compare
============================= ========= ============= ============== ===============================

Release 1.0's runs noted 8 and 25 points, all of them in high_low
registers of these two units. This build of the base adds ver_verified, and
its netlist differs from the release's by the clock gates of commit c5c7bc4.

2 Cause
=======

No register of these cones was merged, moved or coded anew. Synthesis kept
every register with its RTL name and polarity, and the sign-off's own
comparison of the routed netlist with the synthesized one proved every
register's next state (18,246 in the base, 19,963 in the final revision),
so the layout's repair does not stand between the two either. The cones are
products and one compare, and they differ from the RTL in how the product is
built. Synthesis built each 7 x 6 product as a sum of AND rows and each
9 x 8 product of the antenna-2 energy in radix-4 digits (Tool log excerpts,
section 4). The routed cone of u_energy.high_low_i holds 110 cells, most of
them full adders and two-input NAND gates. The sign-off reads the RTL's
``*`` with Yosys and maps it in a form of its own, so the two trees share few
nets, and its proof, which is bounded in effort, stops at bits in the middle
of each product (bits 7 and 8 of 13, 6 to 14 of 17). The 6 x 6 products of
the PSC matched filter (12 bits) are proved by the same check. ver_verified
compares a difference (128 E - 16 E, from ver_energy) with the 31-bit
threshold register, and the proof did not close that compare in the base's
build either. In the final revision's build the same line was proved.

Nothing was changed in the synthesis script or the RTL. Synthesis picks the
form of a product from the clock, the price of time and the library, with no
option for the form, and a product written out by hand in the RTL is
optimised as other logic, so no change was found that would make the trees
match and keep the RTL's function. The points are proved instead (section 3).

3 Proofs
========

3.1 One step with the equivalence checker
-----------------------------------------

``make equivalence-routed`` proves the routed netlist (build/flow/final/srch.v)
against the RTL's reference from synthesis in one step, with scan_en held at
0 and the scan outputs left out, on four threads. The base's registers pair
by name, so every register's next state is compared, the nine points among
them, in 11 s. The final revision's report FIFO reads its head at an index
that can pass its last entry, which the reference leaves open, and the
checker takes an open value only with registers free, so the final
revision's netlist was proved with registers free and an open value as any
value, in 17 s. The verdicts are in Tool log excerpts, section 5, with the
trials that gave no proof, which the table below lists.

================================================ ========================================
Trial                                            Result
================================================ ========================================
Base, registers paired, open values free         proved, 11 s
Final, registers free, open values as any value  proved, 17 s
Final, registers paired, open values free        no answer: a difference at the report
                                                 FIFO rests on an open value
Final, registers paired, open values as any      refused by the checker
value
Base, golden written by Yosys from the RTL,      no answer after 570 s: registers without
registers paired (scratch folder)                partner
Final, two steps (make equivalence               no answer after 14 minutes at the first
REVISION=final LAYOUT_STAGE=route)               step, synthesized netlist against the RTL
================================================ ========================================

These proofs compare the netlist with synthesis's own reading of the RTL,
and a golden read as the sign-off reads the RTL gave no answer, so the points
were proved once more on open tools against that reading (section 3.2).

3.2 Each register's next state on open tools
--------------------------------------------

``make equivalence-points`` (``REVISION=final`` for the final revision)
runs scripts/equivalence_points.py on the routed netlist. The RTL is read
with Yosys's read_slang, as the sign-off reads it, and flattened, and every
register is cut into an input, its value, and an output, its next state.
From the netlist the script takes the cone of each flip-flop's next-state
pins back to flip-flops, ports and constants, reads each cell's function
from the kit's Liberty file and the flip-flop's next state from its
next_state, holds scan_en at 0 and checks that the clock comes from clk
through buffers and an even number of inverters. Inputs that only the
netlist reads, all of them at scan data pins, are left free. SBY proves the
two next states equal for every bit, in mode prove with smtbmc on Z3 and
with pdr in ABC, and a register passes only if both engines end in PASS. A
failure, an error or a time-out (1,200 s for each engine) fails the target.

The netlist's registers pair with the RTL's by name. The sign-off proves
the next state of every other register and the clock and reset of every
register, so with these next states equal a start in equal states stays
equal from one cycle to the next.

The table below gives the verdicts and times of the last runs on four jobs,
from the reports in build/flow/points/routed and build/final/flow/points/routed.
The base's run took 21 s in all and the final revision's 224 s, almost all
of it on the two 9 x 8 products.

============================= ====== ================ ================ ================ ================
Register                      Bits   Base, smtbmc     Base, pdr        Final, smtbmc    Final, pdr
============================= ====== ================ ================ ================ ================
u_energy.high_low_i           13     PASS 5.5 s       PASS 2.3 s       PASS 6.7 s       PASS 3.7 s
u_energy.high_low_q           13     PASS 5.8 s       PASS 3.7 s       PASS 5.4 s       PASS 3.6 s
u_ssc_corr.high_low_i         13     PASS 5.6 s       PASS 3.4 s       PASS 6.5 s       PASS 3.1 s
u_ssc_corr.high_low_q         13     PASS 5.5 s       PASS 3.2 s       PASS 6.1 s       PASS 3.6 s
u_energy.ver_verified         1      PASS 3.4 s       PASS 2.0 s       (not listed)     (not listed)
u_energy.weighted_high_low_i  17     (none)           (none)           PASS 197.1 s     PASS 179.7 s
u_energy.weighted_high_low_q  17     (none)           (none)           PASS 203.9 s     PASS 184.2 s
============================= ====== ================ ================ ================ ================

The reports ended as follows:

::

   base   netlist cone 563 cells of 37 kinds, held scan_en=0
   base   free inputs that only the netlist reads: 52 at scan data pins alone, 0 elsewhere
   base   POINTS PASS: 5 registers proved by every engine
   final  netlist cone 974 cells of 64 kinds, held scan_en=0
   final  free inputs that only the netlist reads: 83 at scan data pins alone, 0 elsewhere
   final  POINTS PASS: 6 registers proved by every engine

4 Bad input
===========

``make equivalence-points-fails`` writes a copy of the routed netlist in
which one NAND2 in the cone of u_energy.high_low_i[7], and in none of the
bits below it, is a NOR2 (\u_energy._2856_ in the base, \u_energy._05251_ in
the final revision), and runs the proof of that register on it. Both engines
failed on both revisions, within 2 s, and the target passed:

::

   base   u_energy.high_low_i smtbmc_z3: bit_7 bit_8 bit_9 differ, trace in check_0_smtbmc_z3/engine_0
   base   u_energy.high_low_i abc_pdr: bit_7 bit_8 bit_9 bit_10 differ, trace in check_0_abc_pdr/engine_0
   base   POINTS FAIL: a proof failed, timed out or gave no answer
   final  u_energy.high_low_i smtbmc_z3: bit_7 bit_8 bit_9 bit_10 bit_11 differ, trace in check_0_smtbmc_z3/engine_0
   final  u_energy.high_low_i abc_pdr: bit_7 bit_8 bit_9 bit_10 bit_11 bit_12 differ, trace in check_0_abc_pdr/engine_0
   final  POINTS FAIL: a proof failed, timed out or gave no answer

``make equivalence-routed-fails`` runs the one-step proof on the same copy.
The checker ended without a proof on both revisions (exit 2, 27 s in the
base and 12 minutes in the final revision) and named the changed
gate as the suspect (Tool log excerpts, section 5).

5 Before and after
==================

The table below compares the state of the points before this work with the
proofs that now stand beside the sign-off.

=============================== ================================ ====================================
Item                            Before                           After
=============================== ================================ ====================================
Base, points of the sign-off    9 of 55,670 on 20,000 random     9 proved by both engines against the
                                cycles                           sign-off's reading of the RTL
Final, points of the sign-off   26 of 60,821 on 20,000 random    26 proved by both engines
                                cycles
Base, routed netlist against    two steps through the            one step, every register paired,
the RTL with the checker        synthesized netlist              11 s
Final, routed netlist against   two steps, no answer at the      one step, registers free, 17 s
the RTL with the checker        first step (run here)
Proof seen to fail on a bad     (none)                           both proofs, both revisions
input
=============================== ================================ ====================================

6 Not covered
=============

The sign-off's note stays as it was, since its own check still leaves these
points to random cycles, and its report is what the release reads. The
proofs of section 3.2 cover the next state of the listed registers with
scan_en at 0 and take the pairing of the other registers from the sign-off.
Clocks, resets and scan mode are not part of them. The cells' functions
were read from the slow corner's Liberty file alone. The final revision's
one-step proof has registers free, so it does not compare next states
register by register, and its two-step proof (``make equivalence
REVISION=final``) gives no answer at its first step, which stays open. CI
does not run these targets, since it builds no routed layout. The cause of
section 2 rests on the synthesis estimate, the register record and the
sign-off's reports. The sign-off's own proof was not run with more effort.

7 Release 1.1
=============

The release 1.1 run (commit 2424e66, run record release_1_1) left 8 of
55,697 compare points of the base and 26 of 60,848 of the final revision to
random cycles, the high_low registers of the energy unit and the SSC
correlator and the final revision's weighted products. ``make
equivalence-points`` and ``make equivalence-points REVISION=final`` ran on
layouts built from the same commit in the working build, byte for byte those
of the release (DEF and netlist compared), and proved every listed register
on both engines: 5 registers of the base in 20 s and 6 of the final revision
in 266 s, where ver_verified was one of the base's listed registers but not
among the release's points.

8 Port 1's clock tied high
==========================

The layouts with port 1's clock tied high (runs r15 and f05, run record r15)
left 8 of 55,697 compare points of the base and 27 of 60,848 of the final
revision to random cycles. The final revision's list now holds
u_energy.ver_verified as well, which the base's list had held on commit
c5c7bc4, so the Makefile now lists it for both revisions. The targets ran on
those layouts with that list and gave the results below.

========================== ============= ============= ================
Register                   Base, z3/pdr  Final, z3/pdr Bits
========================== ============= ============= ================
u_energy.high_low_i        12.0, 4.4 s   13.9, 4.6 s   13
u_energy.high_low_q        7.7, 5.7 s    7.1, 6.1 s    13
u_ssc_corr.high_low_i      7.6, 6.1 s    6.8, 5.7 s    13
u_ssc_corr.high_low_q      9.8, 4.3 s    9.0, 6.3 s    13
u_energy.ver_verified      3.7, 3.9 s    5.7, 3.3 s    1
weighted_high_low_i        (none)        259.9, 230.0  17
weighted_high_low_q        (none)        264.4, 236.5  17
========================== ============= ============= ================

Both revisions passed on both engines, the base in 28 s and the final
revision in 294 s. The -fails targets were not run again on these layouts.

9 Release 1.2
=============

The layouts of release 1.2 (runs r16 and f06, the same bytes in runs r17 and
f07) are release 1.1's with nine tie connections moved, so the cones of these
registers are release 1.1's. The base's sign-off left the same 8 compare
points to random cycles as in run r15. ``make equivalence-points`` ran on the
released layouts of both revisions, rebuilt in the working build (DEF and
netlist byte for byte those of the release run), and gave the results below.

========================== ============= ============= ================
Register                   Base, z3/pdr  Final, z3/pdr Bits
========================== ============= ============= ================
u_energy.high_low_i        8.6, 4.6 s    15.0, 6.7 s   13
u_energy.high_low_q        8.3, 6.2 s    8.2, 7.0 s    13
u_ssc_corr.high_low_i      8.4, 4.5 s    7.4, 6.2 s    13
u_ssc_corr.high_low_q      8.2, 4.6 s    7.9, 6.7 s    13
u_energy.ver_verified      5.9, 4.0 s    8.8, 4.7 s    1
weighted_high_low_i        (none)        364.3, 253.0  17
weighted_high_low_q        (none)        338.9, 257.9  17
========================== ============= ============= ================

Both revisions passed on both engines, the base in 34 s and the final
revision in 398 s, beside the release run on the same machine. The -fails
targets were not run again on these layouts.
