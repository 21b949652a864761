..
   ==========================================================================
   mutants_first.rst : first mutant run and its survivors
   ==========================================================================

=================================
Run record: first mutant run
=================================

1 Run
=====

The sign-off mutant check ran once the ten testbench runs passed on the RTL
(``signoff run signoff/srch.toml --only mutants``, six cores, 978 s). It
passed both bars (26 of 30 over all modules, 14 of 20 in control logic) with
ten survivors, printed as below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 978 s
   note: survivor 1 (all): rtl/srch_psc_acc.sv:464: u_psc_acc.state is never reset
   note: survivor 21 (all): rtl/srch_psc_acc.sv:333: 'is_min[i] & smaller[...]' stuck at 1
   note: survivor 103 (control): rtl/srch_sched.sv:454: u_sched.round_collect stuck at 1

2 Survivors
===========

Each survivor was read against the RTL and applied by hand to a scratch copy.
The table gives the outcome. Only mutant 21 is killed so far. The others are
argued from the RTL, not proved, and stay listed as weaknesses of the bench.

====== ===================================== ============================================
Mutant Change                                Outcome
====== ===================================== ============================================
21     Peak picker minimum search            Killed by the config run, which now runs a
                                             second round whose step 1 is zero except at
                                             two peaks (a duplicate candidate appears)
1      psc_acc state without reset           Not observable: step 1 always restarts the
                                             unit and writes before it reads
16     Read-side reset synchronizer stage    Not observable: the FIFO is empty either way
       without reset
90     Read register also loads on writes    Not observable with the macro model: a write
                                             leaves the read data unchanged
94     Report kind reloaded inside a packet  Not observable: the kind cannot change within
                                             a packet
100    Profile write end flagged early       Changes timing only: the PATH report leaves
                                             about 40 cycles sooner, stamps are bounded
106    Sort counter outside PICK             Not observable: SORT still starts at 0
93     Queue claim for every held packet     Observable only through the order of queue
                                             entries, which the specification leaves free;
                                             the model cannot predict it
6, 103 Round state decode, round collect     Observable with a second full round aborted
                                             while its verification runs; that run does
                                             not fit the 40 s budget and is not yet written
====== ===================================== ============================================

3 Second run
============

The check ran again in a clean clone with the extended config case (CI entry
point, eight cores, 1,001 s). It passed with nine survivors: the same as the
first run without mutant 21, which the config run now catches.

4 Open
======

Mutants 6, 103 and 93 are open bench weaknesses.
