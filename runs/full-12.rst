.. ============================================================================
.. full-12.rst    release 1.1 sign-off again after the one-flow change
.. ============================================================================

================================================================
full-12: release 1.1 sign-off on the one flow (make signoff-1.1)
================================================================

1. What was run
===============

Release 1.1's sign-off target was renamed `make signoff-1.1` in release 1.2
and had not run since. After the stage scripts of `flow/` were made to
serve every release (commit 5baea4f), a fresh clone of commit 3679f9f in
the workspace, with an empty build folder, ran `make signoff-1.1` (51
minutes, beside other runs). It synthesized and laid out release 1.0 with
the one flow, checked that layout against full-06 (`make
eco1-start-check`), patched the sources, ran the ECO of release 1.1 on it,
the whole sign-off of signoff/fayette_lin_eco1.toml, and `make
check-targets-eco1` on the ECO's layout.

2. Result
=========

The rebuilt release 1.0 layout matched full-06 by all six fingerprints, and
the ECO's plan was full-07's (24 changed pins, 100 new registers and gates,
519 cells to add, 159 nets reused, 4 refuted by proof). Sign-off gave
SIGNOFF PASS with 30 checks, the record against full-07 among them, and
every own target script passed.

::

  SIGNOFF PASS fayette_lin_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  check-targets: passed

The table below compares its figures with full-07's record
(runs/signoff.csv) and report.

==========================  ==============  ==============
Figure                      full-07         full-12
==========================  ==============  ==============
Setup slack                 +14.265 ps      +14.265 ps
Hold slack                  +4.766 ps       +4.766 ps
Power at full load          72.762 mW       72.762 mW
Static IR drop              2.35%           2.35%
Clock / port skew           42.4 / 24.4 ps  42.4 / 24.4 ps
Cell area                   9,384.75 um2    9,384.75 um2
Wire length                 348,252 um      348,252 um
Timed endpoints             73,033          73,033
Cells added by the ECO      578             578
Nets rerouted               1,238           1,238
Mutants                     96.7%           96.7%
Coverage, lines / branches  99.0 / 98.2%    99.0 / 98.2%
==========================  ==============  ==============

Every recorded figure is equal to full-07's, so the one flow gives release
1.1 as it was signed off. The target scripts gave full-07's results as well
(SLVT 11.2% of 55,332 cells, 93.2% of flops gated, 16 chains shifting
clean).

3. What was not checked
=======================

The run used `make signoff-1.1` without the release bars, since release 1.1
is already released (full-08). Its DEF was not compared byte for byte with
full-07's, whose build is gone; the record's figures stand for it.
