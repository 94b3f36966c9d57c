.. ============================================================================
.. full-13.rst    release 1.3 record run from a clean clone
.. ============================================================================

====================================
full-13: release 1.3 record run
====================================

1. What was run
===============

A fresh clone of commit 596a4f6 in the workspace, with an empty build
folder, ran `make -j2 signoff SIGNOFF_FLAGS=--record` (46 minutes). It
synthesized release 1.1's RTL for 625 ps, laid out the base with its spares
through the final layout and views, proved its netlist equal to the RTL
with the project's equivalence check, rebuilt releases 1.0 and 1.2 and
checked them against their fingerprints, ran the whole sign-off of
signoff/fayette_lin_base.toml writing the record, and then `make
check-targets-base` on the base's layout (tg-10).

2. Result
=========

Every fingerprint of releases 1.0 and 1.2 matched (12 of 12), the base's
netlist was proved equivalent, and the final DEF was sp-07's (same sum).
Sign-off gave SIGNOFF PASS with 29 checks, the record check being written
by this run, and every own target script and the reach check passed.

::

  SIGNOFF PASS fayette_lin_base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  vt_share: PASS, SLVT 14.7% of 61768 cells, limit 32%
  gated_flops: PASS, 93.3% of 14091 flops behind a clock gate, at least 90%
  pass  idle standard-cell power 14.3% of full load, limit 15%
  check-targets: passed
  spare reach: PASS

The table below gives the main figures beside release 1.2's record full-09.

============================  ==============  ==============
Figure                        full-09 (1.2)   full-13 (1.3)
============================  ==============  ==============
Setup, func SS                +18.3 ps        +24.1 ps
Setup, shift SS               +6,299 ps       +6,213 ps
Hold, worst                   +3.2 ps         +5.1 ps
Power at full load, TT        81.8 mW         82.6 mW
Static IR drop, VDD           1.84%           1.85%
Clock skew / port skew        37.5 / 19.8 ps  41.3 / 20.7 ps
Placed cells                  60,959          61,768
Utilization                   67.7%           68.1%
Idle / one beat in four       13.2 / 36.4%    14.3 / 37.2%
============================  ==============  ==============

The worst hold is now on a functional input port (pix_tdata[149] into
lane 6 at FF); the scan enable ends, release 1.2's worst, keep more.

3. What was not checked
=======================

The record run used no release bars. DRC ran on 68 of the die's 336
windows, and the rtl check rests 868 of 43,191 compare points on random
cycles, as the sign-off notes say.
