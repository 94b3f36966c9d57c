.. ============================================================================
.. full-03.rst    whole sign-off run on route-04
.. ============================================================================

==========================================
full-03: whole sign-off, route-04
==========================================

1. What was run
===============

`signoff run signoff/fayette_lin.toml -j 8 --record` on the layout of
route-04 (RTL 7024af4, flow 5266c85), both modes, every check. It took 33
minutes and wrote runs/signoff.csv.

2. Result
=========

Every check passed. The report's closing lines are below.

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fayette_lin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are below.

================================  ==============
Figure                            full-03
================================  ==============
setup slack, func SS              +1.1 ps
setup slack, shift SS             +6,516 ps
hold slack, FF                    +5.0 ps
clock skew                        34.3 ps
clock latency                     267 ps
port skew                         18.4 ps
clock-pin slew at TT              33.0 ps
static IR drop                    2.40% (16.8 mV)
power at full load                72.9 mW
of it SRAMs                       32.8 mW
placed cells                      58,590
utilization                       65.8%
wire length                       344,062 um
================================  ==============

3. Notes and what was not checked
=================================

The command's notes that bear on the result: paths that touch the SRAMs and
SRAM power are estimates, because the SRAM Liberty is typical only; the DRC
deck ran on 68 of the die's 336 windows; the SRAMs are black boxes in DRC and
LVS; the rtl check rests 872 of 42,885 compare points on 20,000 random
cycles; and the drop is fed over the block's 38 M9 pin shapes of each net.
The setup margin of 1.1 ps is small.
