.. ============================================================================
.. route-04.rst    idle power over its limit, and hold repair with delay cells
.. ============================================================================

==================================================
route-03 and route-04: idle power and hold buffers
==================================================

1. What was run
===============

route-03 is route-02 with the grid fix of full-01. `make check-targets` read
it, and the whole sign-off run full-02 started on it; full-02 was stopped
after 23 checks had passed, once route-04 replaced the layout.

2. Failure
==========

The project's power check failed at idle.

::

  run                   seq mW   comb mW  clock mW   SRAM mW  cells mW   share  limit
  full load             18.976    14.902     9.157    32.800    43.035  100.0%
  one beat in four       6.541     5.514     4.344     8.988    16.398   38.1%    40%
  idle                   1.977     1.934     2.645     1.547     6.555   15.2%    15%
  FAIL  idle standard-cell power 15.2% of full load, limit 15%

route-02 had passed at 14.8%, so the margin had been small and the grid fix
moved it over.

3. Diagnosis
============

A breakdown of the idle power by instance gave 2.5 mW in the clock tree, 1.5
mW in the 7,369 hold buffers and under 1 mW in the alignment loop. Most of the
hold buffers form chains on the input buses (`pix_tdata`, `cal_tdata`),
whose minimum input delay of 0 from the mean clock arrival needs about 30 ps
with the 5% derates. The sources may change the data on the pins while
TVALID is low, so these chains switch at idle, and the bench's idle run
does so.

4. Fix
======

Hold repair may now use the kit's HB delay cells, which the platform bars
with the other fractional drives for every other step. The table compares the
two layouts.

=====================================  ==========  ==========
Figure                                 route-03    route-04
=====================================  ==========  ==========
setup WNS at SS, flow report (ps)      +8.11       +5.83
hold WNS at FF, flow report (ps)       +3.95       +5.49
router markers                         0           0
hold cells                             7,369       7,215
of them HB delay cells                 0           7,036
full-load cell power (mW)              43.0        40.8
idle share of full load                15.2%       13.4%
one beat in four share                 38.1%       36.7%
=====================================  ==========  ==========

5. Own target checks on route-04 (tg-03)
========================================

`make check-targets` read the final database of route-04 with its extracted
parasitics. Every script passed.

==================================  ===================  ===============
Target                              Measured             Limit
==================================  ===================  ===============
core_clk insertion, SS / FF         264.2 / 158.4 ps     380 ps
core_clk skew, SS / FF              34.6 / 21.2 ps       60 ps
cfg_clk insertion, SS / FF          274.7 / 153.9 ps     450 ps
cfg_clk skew, SS / FF               13.4 / 10.8 ps       60 ps
port registers from the mean, SS    -17.1 to +13.1 ps    34 ps
SLVT share of cells                 10.8%                32%
flops behind clock gates            93.3%                90%
utilization, floorplan / final      62.4% / 65.8%        62% start
idle cell power                     13.4% of full load   15%
one beat in four cell power         36.7% of full load   40%
scan shift, 16 chains               all bits through     -
four-state reset check              no control output X  -
==================================  ===================  ===============
