.. ============================================================================
.. full-05.rst    clean-checkout build route-06, own targets tg-04, sign-off
.. ============================================================================

=====================================================
full-05: clean-checkout build and sign-off, route-06
=====================================================

1. What was run
===============

A fresh clone of commit bea1b8e, with no build folder, ran `make signoff
SIGNOFF_FLAGS="--release --record"`. Synthesis, the layout from floorplan to
GDS (route-06), the views and the project's own target scripts (tg-04) ran
and passed in 396 s on 8 threads. The sign-off command itself stopped at
once, since it refuses to write the record in a release run:

::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

On the same build, `signoff run signoff/fayette_lin.toml --record -j 8`
then ran every check in 2,209 s, beside a CI run in another clone, and
wrote runs/signoff.csv. The clone lay outside the workspace that holds the
locked reference files, so the lock check had nothing to compare.

The layout is the one that eco-03 gave from the same netlist and settings.

2. Result
=========

::

  PASS  slack        36 of 36 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fayette_lin: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own target script passed (tg-04): clock report at SS and FF, SLVT
share, gated flops, utilization by stage, four-state reset check, scan shift
through all 16 chains, and power at idle and one beat in four.

The table compares it with full-03 and tg-03 on route-04.

================================  ================  ================
Figure                            full-03, tg-03    full-05, tg-04
================================  ================  ================
setup slack, func SS              +1.1 ps           +14.5 ps
setup slack, shift SS             +6,516 ps         +6,551 ps
hold slack, FF                    +5.0 ps           +4.8 ps
clock skew (sign-off)             34.3 ps           33.8 ps
port skew (sign-off)              18.4 ps           18.3 ps
clock-pin slew at TT              33.0 ps           34.2 ps
static IR drop                    2.40%             2.35%
power at full load                72.9 mW           72.7 mW
of it SRAMs                       32.8 mW           32.8 mW
placed cells                      58,590            54,817
cell area                         9,516 um2         9,311 um2
utilization                       65.8%             65.1%
wire length                       344,062 um        341,298 um
core_clk insertion SS / FF        264.2 / 158.4 ps  263.7 / 157.6 ps
core_clk skew SS / FF             34.6 / 21.2 ps    35.0 / 20.6 ps
SLVT share                        10.8%             11.1%
idle cell power                   13.4%             13.2%
one beat in four                  36.7%             36.6%
================================  ================  ================

3. Notes and what was not checked
=================================

The command's notes that bear on the result are those of full-03: paths that
touch the SRAMs and SRAM power are estimates, the DRC deck ran on 68 of the
die's 336 windows, the SRAMs are black boxes in DRC and LVS, and the drop is
fed over the block's 38 M9 pin shapes of each net. The rtl check rests 879 of
42,885 compare points on 20,000 random cycles.
