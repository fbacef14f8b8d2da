Run s9: releases 1.0 to 1.3 from a clean clone
==============================================

Run s9 ran ``make signoff FLOW_THREADS=4 SYNTH_THREADS=4`` on a clean clone
of commit 4898560 with an empty build folder. It took 75 minutes: the four
layouts, then the four sign-off runs side by side, the power windows of
releases 1.2 and 1.3, and every project check and path-group report.

Every layout rebuilt to the same final DEF as its release run
(``runs/s9/final_defs.sha256``):

========== =============== =====================================
release    final DEF       as in
========== =============== =====================================
1.0        c7540c59...     runs s4, s5, s7
1.1        9706c77a...     runs s5, s7
1.2        01f238fe...     runs s6, s7
1.3        b30037d8...     run s8
========== =============== =====================================

Verdicts:

* Release 1.0: SIGNOFF PASS, 29 checks passed.
* Release 1.2: SIGNOFF PASS, 29 checks passed, and both power windows
  (80.58 and 73.09 mW).
* Release 1.1: the machine ran out of memory with four sign-off runs and a
  power run of the development build side by side, and the kernel ended
  release 1.1's run after its coverage check, with no verdict. Its
  sign-off, checks and path groups were run again in the same clone,
  alone: SIGNOFF PASS with 30 checks passed, every project check passed
  and the path groups agreed with sign-off.
* Release 1.3: every check as in run s8, with the cell area goal open,
  and the record check failed, since the clone's commit came before the
  record row of run s8 (commit 1e8a819). Both power windows gave the
  figures of run s8 (80.65 and 73.19 mW).

Project checks on each layout: the floorplan, trunk, clock, gating share,
scan flush, four-state reset and crossbar order checks passed on all four,
the reset tree check and its self-test and the clock check's self-test
with release 1.3's window passed, and the path groups agreed with sign-off
on all four (``runs/s9/checks.txt``). The lock check was
not applicable in the clone's folder, which has no shared lock beside it;
it passed in run s8.
