.. ============================================================================
.. full-08.rst    release 1.1 sign-off from a clean clone, release bars
.. ============================================================================

=========================================
full-08: release 1.1 sign-off (release)
=========================================

1. What was run
===============

A fresh clone of commit fa7b4f1 in the workspace, with an empty build
folder, ran `make signoff SIGNOFF_FLAGS=--release`. It synthesized and laid
out release 1.0, checked that layout against full-06 with ``make
eco1-start-check``, ran the ECO, the whole sign-off of
signoff/fayette_lin_eco1.toml with the release bars, and every own target
script on the ECO's layout (tg-07).

The release 1.0 layout that the run rebuilt as the ECO's start is the one
that full-06 signed off: the SHA-256 sums of its final DEF, ODB, netlist and
SPEF, of the synthesized netlist and of the scan chain list equal those of
full-06's build, which ``eco/release-1.0.sha256`` holds.

::

  build/fayette_lin/final/fayette_lin.def: OK
  build/fayette_lin/final/fayette_lin.v: OK
  build/fayette_lin/final/fayette_lin.spef: OK
  build/fayette_lin/final/fayette_lin.odb: OK
  build/fayette_lin/synth/fayette_lin.v: OK
  build/fayette_lin/scan_chains.txt: OK
  cone_copy: 24 changed pins, 100 new registers and gates, 519 cells to add, 159 nets reused, 4 refuted by proof

2. Result
=========

Sign-off gave SIGNOFF PASS with 30 checks passed, the lock, the goals
(the ECO's own targets among them) and the record against full-07 among
them:

::

  PASS  frozen       7 of 7 items passed
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS fayette_lin_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's DEF equals that of full-07 byte for byte, and every one of the 113
figures of sign-off's report equals full-07's but the simulation's run time,
so the table of full-07's record holds for this run too. Every own target
script passed (tg-07), with the same lines as tg-06. The run took 47 minutes
on the machine alone but for a CI trial that started in its last quarter.
