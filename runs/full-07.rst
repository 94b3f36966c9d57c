.. ============================================================================
.. full-07.rst    release 1.1 sign-off, record run from a clean clone
.. ============================================================================

=========================================
full-07: release 1.1 sign-off (record)
=========================================

1. What was run
===============

A fresh clone of commit a27335d with an empty build folder ran
`make signoff SIGNOFF_FLAGS=--record`, beside a CI trial on the same
machine, in 50 minutes. It synthesized release 1.0's RTL, built its layout,
and showed that layout equal to full-06's by ``make eco1-start-check``: the
SHA-256 sums of the final DEF, ODB, netlist and SPEF, the synthesized
netlist and the scan chain list all matched ``eco/release-1.0.sha256``,
which holds those of full-06's build. It then patched the sources, ran the
ECO (the layout of trial eco1-06, identical in DEF and netlist to the
working build's), the whole sign-off of signoff/fayette_lin_eco1.toml, and
every own target script on the ECO's layout (tg-06).

Sign-off gave SIGNOFF PASS with 29 checks passed. The record check was not
judged, since this run wrote the 19 main figures of fayette_lin_eco1 to
runs/signoff.csv. Every own target script passed.

2. Figures against release 1.0
==============================

The table compares full-07 and tg-06 with release 1.0's release run
full-06 and its target run tg-05.

=======================================  =====================  =====================
Figure                                   full-06, tg-05 (1.0)   full-07, tg-06 (1.1)
=======================================  =====================  =====================
setup slack, func SS                     +14.5 ps               +14.3 ps
setup slack, shift SS                    +6,551 ps              +6,536 ps
hold slack, FF (both modes)              +4.8 ps                +4.8 ps
clock skew (sign-off)                    33.8 ps                42.4 ps
port skew (sign-off)                     18.3 ps                24.4 ps
clock-pin slew at TT                     34.2 ps                43.8 ps
core_clk skew SS / FF                    35.0 / 20.6 ps         41.9 / 25.0 ps
cfg_clk skew SS / FF                     12.3 / 10.6 ps         25.3 / 13.9 ps
static IR drop                           2.35% (16.5 mV)        2.35% (16.5 mV)
power at full load (SRAMs)               72.7 (32.8) mW         72.8 (32.8) mW
idle standard-cell power                 13.2%                  13.5%
power at one beat in four                36.6%                  36.7%
synthesized cells                        47,880                 48,207
placed cells                             54,817                 55,332
utilization, final                       65.1%                  65.3%
SLVT share, placed                       11.1%                  11.2%
flops behind clock gates                 93.3%                  93.2%
mutants, all and control                 96.7%, 100%            96.7%, 100%
coverage, lines and branches             98.9%, 98.1%           99.0%, 98.2%
cells added, removed, moved              --                     578, 63, 0
nets rerouted                            --                     1,238
DRC violations (68 of 336 windows)       0                      0
=======================================  =====================  =====================

Some lines of sign-off's report:

::

  PASS  frozen       7 of 7 items passed, 256 s
  PASS  equiv        6 of 6 items passed, 286 s
  PASS  slack        36 of 36 items passed, 317 s
  PASS  clocks       16 of 16 items passed, 1946 s
  PASS  goals        7 of 7 items passed, 0 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fayette_lin_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

3. Not checked
==============

The rtl check rests 880 of 43,137 compare points on 20,000 random cycles,
and the DRC deck ran on 68 of the die's 336 windows. The counter's
saturation at 0xFFFF is covered by the status counters bench
(`make eco1-unit`), not by sign-off's coverage. The SRAM figures are
estimates from a typical-only view.
