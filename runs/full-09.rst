.. ============================================================================
.. full-09.rst    release 1.2: record sign-off of the 1.6 GHz grade
.. ============================================================================

==================================================
full-09: record sign-off of the 1.6 GHz grade
==================================================

1. What was run
===============

A fresh clone of commit 99b251f, with an empty build folder, ran `make
signoff SIGNOFF_FLAGS=--record` on 8 threads. It rebuilt release 1.0's
layout and checked it against full-06's fingerprints (`make
eco1-start-check`: DEF, ODB, netlists, SPEF and scan chains equal), patched
the sources to release 1.1's, synthesized and laid out the grade, wrote its
views, and ran the whole sign-off of signoff/fayette_lin_1g6.toml with
`--record`, which wrote the grade's rows of runs/signoff.csv, and then the
project's own target scripts on the grade's layout (tg-08). The run took
45 minutes, beside a CI run on the same machine.

2. Result
=========

::

  PASS  frozen       4 of 4 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        3 of 3 items passed
  SIGNOFF PASS fayette_lin_1g6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  check-targets: passed

The record check has nothing to judge while it records. The final DEF is
the one that the working checkout built at the same commit (run so-1g6, same
sha256), and every one of sign-off's 113 figures equals so-1g6's except the
RTL simulation's run time. The table below gives the main figures.

================================  ==========================================
Figure                            full-09, tg-08
================================  ==========================================
setup slack, func SS              +18.3 ps
setup slack, shift SS             +6,299 ps
hold slack                        +3.2 ps (shift FF), +5.2 ps (func FF)
clock skew, port skew (sign-off)  37.5 ps, 19.8 ps
clock-pin slew                    33.0 ps
static IR drop                    1.84% (12.9 mV) VDD, 1.43% VSS
power at full load, TT            81.8 mW, SRAMs 35.4 mW (estimate)
idle, one beat in four            13.2%, 36.4% of full-load cell power
SLVT share (final)                12.9% of 60,959 cells
cells                             53,554 synthesized, 60,959 placed
utilization                       67.7%
mutants, coverage                 96.7% / 100%; 99.0% lines, 98.2% branches
================================  ==========================================

3. Worst paths
==============

The worst setup paths of sign-off's func mode at SS (excerpt of its report)
are in the lanes' S2 stage and the square root:

::

  +18.3 ps  g_lane[5].u_lane.s1_pixel[1]   -> g_lane[5].u_lane.s2_difference[10]
  +19.3 ps  g_lane[5].u_lane.s1_pixel[1]   -> g_lane[5].u_lane.s2_difference[9]
  +20.5 ps  g_lane[6].u_root.g_step[4] state[11] -> g_step[5] state[20]
  +75.3 ps  csr_araddr[7] -> u_csr_regs.u_axi.csr_rdata[7] (worst of cfg_clk)

The worst hold paths at FF are scan_en into lane flops in shift mode and a
sheet loop register into a lane's parameter register in func mode:

::

  +3.2 ps   scan_en -> g_lane[6].u_lane.s5_product_lower[12] (shift)
  +5.2 ps   u_sheet_align.u_loop.high_bound_q[8] -> g_lane[0].u_lane.param_next[46] (func)
  +5.4 ps   pix_tdata[59] -> g_lane[2].u_lane.s0_pixel[11] (func)

By the project's own path classes (`make grade-classes` on the final layout
with its extraction at SS), no class has an endpoint below 0: lanes +13.3 ps,
the register file +16.8 ps, input ports +19.7 ps, the sheet loop +22.1 ps,
output ports +54.3 ps, and no SRAM path within 60 ps.

4. Notes and what was not checked
=================================

Sign-off's rtl check rests 889 of 43,137 compare points on 20,000 random
cycles, and its DRC ran on 68 of the die's 336 windows. The SRAM views are
typical only and have no layout, so SRAM power and the paths that touch the
SRAMs are estimates. The drop takes the block's M9 pins as sources, with no
bump map. The grade's netlist was also proved equal to release 1.1's RTL by
the project's own equivalence check in the working checkout (`make
grade-equiv`); the record run's target predates that rule and did not run
it.
