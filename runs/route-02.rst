.. ============================================================================
.. route-02.rst    first routed layouts and their own target checks
.. ============================================================================

=============================================
route-01 and route-02: first routed layouts
=============================================

1. What was run
===============

`make final views` on the RTL of commit 7024af4: clock tree, repair at SS and
FF, global and detailed routing on M2 to M7, fill, the GDS and the hand-off
views. route-01 used the floorplan of place-02. route-02 is the same flow
after the floorplan fix below (commit fab45d1). The whole flow from the
netlist to the views took about three minutes on eight threads.

2. Failure of route-01
======================

The router's checker in route-01 reported four M4 spacing markers, each a
20 nm sliver between two SRAMs that stand back to back.

::

  violation type: Metal Spacing
    srcs: inst:u_map_buffer.g_slot\[1\].g_sram\[0\].u_sram.u_macro
          inst:u_map_buffer.g_slot\[2\].g_sram\[0\].u_sram.u_macro
    bbox = (70.3960, 27.1200) - (70.4160, 69.1200) on Layer M4

The floorplan rounded each SRAM's offset up to the site grid, and 16.72 um
rounds to 16.74 um, so the second SRAM of a back-to-back pair stood 20 nm
from the first and their edge shapes broke M4 spacing. The floorplan now
keeps a 0.216 um gap between SRAMs that stand back to back.

3. Result of route-02
=====================

The flow's own reports give the figures below (ps, SS for setup and FF for
hold, placement or extracted parasitics as the stage has them).

==========  =========  =====  ========  ============================
Stage       WNS        TNS    Hold WNS  Note
==========  =========  =====  ========  ============================
place       +18.97     0      +0.24     ideal clocks
cts         +2.20      0      +5.61     propagated clocks
grt         +9.43      0      +5.24     global route parasitics
route       +4.41      0      +4.95     extracted, 0 router markers
==========  =========  =====  ========  ============================

Global routing ends with four gcell edges four tracks over the adjusted
capacity, all of which still have free physical tracks, and detailed routing
leaves no violation. About 2,700 hold buffers were added after global and
detailed routing, most on inputs, whose minimum delay of 0 from the mean
clock arrival needs about 30 ps with the 5% derates.

4. Own target checks on route-02
================================

`make check-targets` read the final database with its extracted parasitics.

==================================  ===================  ===============
Target                              Measured             Limit
==================================  ===================  ===============
core_clk insertion, SS / FF         269.6 / 162.8 ps     380 ps
core_clk skew, SS / FF              27.5 / 24.1 ps       60 ps
cfg_clk insertion, SS / FF          269.1 / 151.0 ps     450 ps
cfg_clk skew, SS / FF               24.3 / 14.1 ps       60 ps
port registers from the mean, SS    -15.2 to +12.2 ps    34 ps
SLVT share of cells                 10.5%                32%
flops behind clock gates            93.3%                90%
utilization, floorplan / final      62.4% / 66.4%        62% start
idle cell power                     14.8% of full load   15%
one beat in four cell power         37.7% of full load   40%
scan shift, 16 chains               all bits through     -
four-state reset check              no control output X  -
==================================  ===================  ===============

Cell power at full load was 42.3 mW at the typical corner and the SRAMs
drew 32.8 mW more. At idle the clock tree to the gates is 2.6 mW of the 6.3
mW, so the idle figure has little margin.

5. Not checked here
===================

The drop, DRC and the remaining sign-off checks are in the record of the
sign-off run full-01.
