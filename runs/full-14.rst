.. ============================================================================
.. full-14.rst    release 1.3 sign-off from a clean clone, release bars
.. ============================================================================

=========================================
full-14: release 1.3 sign-off (release)
=========================================

1. What was run
===============

A fresh clone of commit 82cb35d in the workspace, with an empty build
folder, ran `make -j2 signoff SIGNOFF_FLAGS=--release` (48 minutes, beside
the CI run and a trial). It built the base from release 1.1's RTL with its
spares, proved its netlist equal to the RTL, rebuilt releases 1.0 and 1.2
and checked their fingerprints, ran the whole sign-off of
signoff/fayette_lin_base.toml with the release bars, and `make
check-targets-base` on the base's layout (tg-11).

2. Result
=========

All 12 fingerprints of releases 1.0 and 1.2 matched, and sign-off gave
SIGNOFF PASS with 30 checks, the lock, frozen slot, goals and the record
against full-13 among them. Every own target script and the reach check
passed.

::

  SIGNOFF PASS fayette_lin_base: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       21 of 21 items passed
  check-targets: passed
  spare reach: PASS

The final DEF has full-13's sum, and all 113 figures of sign-off's report
equal full-13's but the simulation time, so release 1.3 is commit 82cb35d,
signed off at its targets. The trial mo-06 ran on this layout (run record
mo-01).

3. What was not checked
=======================

As in full-13: DRC ran on 68 of 336 windows and the rtl check rests 868 of
43,191 compare points on random cycles.
