.. ============================================================================
.. full-06.rst    release 1.0: make signoff from a fresh clone
.. ============================================================================

=====================================================
full-06: release 1.0 from a clean checkout
=====================================================

1. What was run
===============

A fresh clone of commit b60c894, with an empty build folder, ran `make
signoff SIGNOFF_FLAGS=--release` on 8 threads: synthesis, the layout from
floorplan to GDS (route-07), the hand-off views, the whole sign-off with the
release bars, and the project's own target scripts (tg-05). The run took
2,273 s (37.9 minutes) from the clone to the last target script.

2. Result
=========

::

  PASS  lock         2 of 2 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  goals        3 of 3 items passed
  PASS  record       21 of 21 items passed
  SIGNOFF PASS fayette_lin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  check-targets: passed

The goals include the die area of the frozen outline (29,519 um2, at most
29,519 um2). Every one of sign-off's 108 figures equals full-05's on
route-06 except the RTL simulation's run time, so the flow gave the same
layout from a clean checkout, and every own target script gave the figures
of tg-04. The table below compares the release with full-03.

================================  ================  ================
Figure                            full-03, tg-03    full-06, tg-05
================================  ================  ================
setup slack, func SS              +1.1 ps           +14.5 ps
hold slack, FF                    +5.0 ps           +4.8 ps
clock skew (sign-off)             34.3 ps           33.8 ps
port skew (sign-off)              18.4 ps           18.3 ps
static IR drop                    2.40%             2.35%
power at full load                72.9 mW           72.7 mW
placed cells                      58,590            54,817
utilization                       65.8%             65.1%
idle cell power                   13.4%             13.2%
one beat in four                  36.7%             36.6%
================================  ================  ================

3. Notes and what was not checked
=================================

The notes are those of full-05. The datasheet's tables were written again
from this run's views and logs (`make model-vs-flat` and `make
integration-tables`), and equal those of full-05 apart from the run names.
