.. ============================================================================
.. full-16.rst    release 1.4 sign-off from a clean clone, release bars
.. ============================================================================

=========================================
full-16: release 1.4 sign-off (release)
=========================================

1. What was run
===============

A fresh clone of commit f89b179 in the workspace, with an empty build
folder, ran `make -j2 signoff SIGNOFF_FLAGS=--release` (48 minutes). It
patched the sources again and synthesized them, rebuilt releases 1.0, 1.2
and 1.3 and checked their 18 fingerprints, ran the ECO stage on release
1.3's final layout with its GDS, views and change report, ran the whole
sign-off of signoff/fayette_lin_eco2.toml with the release bars, and `make
check-targets-eco2` on the changed layout (tg-14).

2. Result
=========

All 18 fingerprints of releases 1.0, 1.2 and 1.3 matched, and sign-off gave
SIGNOFF PASS with 30 checks, the lock, frozen (base_layers against release
1.3, the power mesh layers held), goals, equiv, rtl and the record against
full-15 among them. Every own target script and the reach of the spares
left passed.

::

  PASS  frozen       9 of 9 items passed
  PASS  goals        8 of 8 items passed
  PASS  record       21 of 21 items passed
  SIGNOFF PASS fayette_lin_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  check-targets: passed
  spare reach: PASS

The changed layout's DEF has full-15's sum, and all 113 figures of
sign-off's report equal full-15's but the simulation time of the rtl check,
so release 1.4 is commit f89b179, signed off at its targets.

3. What was not checked
=======================

`make signoff-1.4` does not run the project's own equivalence check, which
is undecided (run record full-15, section 3). rtl rests 870 of 43,195
compare points on random cycles, and DRC runs on 68 of the die's 336
windows.
