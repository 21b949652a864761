..
   ==========================================================================
   capture_window.rst : window of a host CAPTURE behind the round's capture
   ==========================================================================

===================================================
Host CAPTURE behind the round's capture: window run
===================================================

1 Cause and fix
===============

Interface section 3.2 gave a single acceptance cycle, the one before the
search round requests its capture, in which a host CAPTURE goes behind the
round's capture. The window run of the capture testbench found four such
cycles on the RTL of both revisions (run record capture_timing), from the
cycle in which sample S - 1 reaches the core to three cycles later, with a
CAPTURE accepted earlier going first and one accepted later held. Every one
of these outcomes is legal, since no capture overlaps another and none is
lost, and section 5 (step 3) gives what follows in each case.

Section 3.2 now names the four cycles. The window run expects the host
capture first at 1 cycle before S - 1, behind the round's from the cycle of
S - 1 to 3 after it, and held at 4 after, and it is now an extra bench of
both grade configurations. Its row in signoff/pending is removed. The RTL
was not changed for this.

2 Runs
======

``make capture-bench`` and ``make capture-bench REVISION=final`` (JOBS=4)
passed every run, the window run included:

==================== ========= =========== ==============
Revision             Runs      Window run  Bench check
==================== ========= =========== ==============
Base                 3 of 3    12.8 s      32.5 s
Final revision       3 of 3    14.3 s      33 s
==================== ========= =========== ==============

3 Failing on bad input
======================

The window run was run alone on a copy of the base RTL under the build
folder in which the round's capture fires at its request while a host
capture is pending (round_cap_fire without its ~cfg_cap_req term). It
failed::

   ERROR at 12535430.200 ns, window: CAPTURE -1 cycles after S - 1: order ROUND_FIRST, expected HOST_FIRST
   ERROR at 12535430.200 ns, window: 5 acceptance cycles put the host capture behind the round's, expected 4
   BENCH FAIL 2 errors, first: window: CAPTURE -1 cycles after S - 1: order ROUND_FIRST, expected HOST_FIRST

A second copy, whose cap_free leaves out the round's pending request, passed
the window run, so the run does not see that change. In these rounds the
bank and the queue are free, so the round's capture fires in the cycle of
its request, and the request is never pending.

4 Not checked
=============

The case of a round's capture that waits for a busy bank or queued jobs
while a host CAPTURE arrives is still not driven.
