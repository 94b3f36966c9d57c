.. ============================================================================
.. place-01.rst    first placements at 678 ps
.. ============================================================================

=========================================
place-01 and place-02: first placements
=========================================

1. What was run
===============

`make place` on the synthesized netlist: the 6:1 floorplan at 62%, the power
grid, the scan swap of every flop, global placement, scan stitching by
location, repair and detailed placement, timed with the functional
constraints (5% OCV, 20 ps setup and 8 ps hold uncertainty) at SS for setup
and FF for hold with ideal clocks. place-01 ran on the RTL before the row
controller was final, place-02 on commit 7024af4.

2. Result
=========

The floorplan came out at a die of 413.9 x 71.3 um and a core of 409.5 x 67.0
um (aspect 6.12), sized for 62%. The figures at the end of placement are
below.

==========================  ==========  ==========
Figure                      place-01    place-02
==========================  ==========  ==========
setup WNS at SS (ps)        +14.04      +17.65
setup TNS at SS (ps)        0           0
hold WNS at FF (ps)         +0.28       +0.21
utilization                 63%         63%
cells LVT / RVT / SLVT      -           22% / 68% / 10%
==========================  ==========  ==========

The worst paths of place-02 are the lanes' S4 to S5 gain multiply (17.7 to
24 ps of slack) and the S1 to S2 offset subtraction (23 ps). The loop's
partial products, worst in place-01, were restructured in the RTL before
place-02.

The global route estimate began with 4,494 tracks of overflow on 2,839 gcell
edges and ended with none after six extra iterations. The tightest place,
below the SRAM row in the second lane-pair tile, needs 117% of what detailed
routing can fill. That is the first thing to watch at global routing.

3. Not checked
==============

No clock tree was built, so these slacks use ideal clocks. Hold repair
before the tree is against ideal clocks too.
