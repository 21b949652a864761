..
   ==========================================================================
   lock_recipes.rst : older releases against today's locked files
   ==========================================================================

=========================================
Lock checks of releases 1.0, 1.1 and 1.2
=========================================

1 Method
========

Today's locked files hold the 90 MHz grade's limits (srch_90 and
srch_final_90) and the case reset_pick, which releases 1.0 and 1.1 lack, and
release 1.0's commit carries the power goals of its time (96.0 and 98.4 mW),
which the limits raised to 80.0 and 82.0 mW later. Each release commit was
cloned with its history into a folder with the locked files beside it, and
``signoff run signoff/srch.toml --only lock`` and the same for
srch_final.toml were run from the clone's root, first as committed, then
with today's locked files copied in (``rsync -rl --exclude pending`` of the
locked folder onto the clone). For release 1.0 a second way was tried: a
locked folder made from the release commit's own copies of the limits, the
testbench and the cases (``git archive 2145ab3 signoff/srch.limits.toml
signoff/srch_final.limits.toml tb tests/cases``).

2 Results
=========

The table below gives the lock check's line for the base configuration.
The final revision's configuration gave the same verdict in every row.

========== ===================== =================================================
Release    Locked files          Lock check
========== ===================== =================================================
1.0        as committed          FAIL, 9 of 63 locked files missing or changed
1.1        as committed          FAIL, 7 of 63 missing (grade limits, reset_pick)
1.2        as committed          FAIL, 2 of 63 missing (grade limits)
1.0        today's, copied in    PASS, 3 of 3 items
1.1        today's, copied in    PASS, 3 of 3 items
1.2        today's, copied in    PASS, 3 of 3 items
1.0        its own commit's      PASS, 2 of 2 items
========== ===================== =================================================

Lines of the first and fourth rows:

::

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 9 of 63 locked files are missing or changed: signoff/srch.limits.toml,
           signoff/srch_90.limits.toml, signoff/srch_final.limits.toml,
           signoff/srch_final_90.limits.toml, tests/cases/reset_pick/events.hex and 4 more
   PASS  lock         3 of 3 items passed, 0 s

Copying today's files into releases 1.1 and 1.2 adds only files that their
flows do not read (the grade's limits, and reset_pick for 1.1), so their
sign-off runs as before. Into release 1.0 it also replaces both limits files
with today's, whose power goals release 1.0 misses (96.0 and 98.4 mW), so the
release 1.0 recipe takes the locked files from its own commit. Only the lock
check was run here, not the releases' whole sign-off.
