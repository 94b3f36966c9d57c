.. ============================================================================
.. full-10.rst    release 1.2: release sign-off from a fresh clone
.. ============================================================================

==================================================
full-10: release 1.2 from a clean checkout
==================================================

1. What was run
===============

A fresh clone of commit 4fe6931, with an empty build folder, ran `make
signoff SIGNOFF_FLAGS=--release` on 8 threads: release 1.0's layout rebuilt
and checked against full-06's fingerprints, the grade synthesized and laid
out from the patched RTL, its final netlist proved equal to that RTL by the
project's equivalence check, its views, the whole sign-off of
signoff/fayette_lin_1g6.toml with the release bars, and the project's own
target scripts on its layout (tg-09). The run took 44 minutes.

2. Result
=========

::

  build/fayette_lin/final/fayette_lin.def: OK        (and five more fingerprints)
  Verdict: EQUIVALENT (exit 0)                       (grade netlist against the RTL)
  PASS  lock         3 of 3 items passed
  PASS  frozen       4 of 4 items passed
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        3 of 3 items passed
  PASS  record       21 of 21 items passed
  SIGNOFF PASS fayette_lin_1g6: 30 passed; not applicable: antenna, rebuilt, levels, faults
  check-targets: passed

The final DEF has the sha256 of full-09's, and every one of sign-off's 113
figures equals full-09's except the RTL simulation's run time, so the
figures of full-09's record (setup +18.3 ps, hold +3.2 ps, drop 1.84%,
81.8 mW, 12.9% SLVT, 60,959 placed cells) are those of the release. tg-09
gave tg-08's figures, idle at 13.2% and one beat in four at 36.4% among
them.

3. Notes
========

The notes of full-09 hold. Nothing was pending, so the release bars had no
open item to refuse.
