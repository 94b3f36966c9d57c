.. ============================================================================
.. hold-01.rst    hold repair at its cause, runs A to G
.. ============================================================================

======================================
hold-01: hold cells and their cause
======================================

1. What was run
===============

Seven rebuilds of route-04's placed database (RTL 7024af4), from the clock
tree to the final layout, each with the flow of commit 708041a or later and
one change more than the run it is compared with. The figures are the flow's
own final reports on its extracted wires (setup at SS, hold at the worse of
SS and FF), a count of the hold cells by the start of their chain, and for
route-04, A and B the project's power check on the bench's idle run. Each
rebuild took 3 to 4 minutes on 8 threads.

2. Where the hold cells were
============================

The hold cells of route-04 were counted by the start of the chain that each
sits on. Only 1,567 of the 7,272 sit on the input buses; most sit between a
scan flop's QN and the next flop's SI.

=====================================  ========
Chain starts at                        route-04
=====================================  ========
QN of output FIFO entries, to SI          1,557
QN of lane registers, to SI               1,032
cal_tdata, to D                             951
pix_tdata, to D                             616
lane logic, to D                            498
other register outputs and logic          2,618
=====================================  ========

The router's hold repair pads by default every end whose slack is under its
margin plus an amount kept in hand, so ends that already met hold got chains
too. At FF the input buses of route-04 met hold by 25 to 50 ps, with three
to four delay cells each. Sign-off's worst setup path was such a chain (item
4 of full-03's record).

3. Runs
=======

The table gives each run's change and result.

===  ==========================================  =====  =========  ======  ======  ======  ==========
Run  Change                                      Hold   On input   Setup   Hold    Cells   Idle cell
                                                 cells  buses      (ps)    (ps)            power (mW)
===  ==========================================  =====  =========  ======  ======  ======  ==========
-    route-04                                    7,272  1,567       -2.5    +5.5   58,590  5.473
A    repair pads only ends that miss             2,470  1,066      +14.4    -3.9   53,818  5.423
B    A, capture clocks ahead of the mean         2,743    803      +13.4    -6.6   54,157  5.420
C    A, margins of 10 ps                         2,515  1,018      +19.6    -7.2   53,830  -
D    B, margins of 10 ps                         2,803    828      +14.9   -11.3   54,230  -
E    C, constraints read again on wires          2,477    975       +9.1    -1.7   53,820  -
F    D, constraints read again on wires          2,865    849      +21.6    +0.1   54,291  -
G    E, repair of the routed layout              2,678    975      +13.3    +3.3   54,021  -
===  ==========================================  =====  =========  ======  ======  ======  ==========

Run A takes 4,800 cells out. Idle cell power fell by 0.05 mW only, since the
delay cells of route-04 were already single HB cells on most bits: at idle
the clock tree (2.6 mW) and the free-running flops (2.0 mW) dominate.

4. Capture clocks ahead of the mean
===================================

Runs B, D and F moved the clock gates of the pix_tdata and cal_tdata capture
registers (eight lane input stages and four map-buffer pairs) to the input
net of their leaf buffer after the tree. The registers were then clocked 14
to 27 ps ahead of the mean at SS and 3 to 20 ps at FF.

::

  port_clocks: g_lane[2].u_lane.g_stage[0].u_gate.u_icg  24 registers, moved, ss +10.5 to -26.7 ps, ff +0.6 to -20.2 ps
  port_clocks: u_map_buffer.g_pair[1].u_clock_gate.u_icg   64 registers, moved, ss +5.5 to -26.3 ps, ff +1.9 to -15.2 ps

The input buses kept 126 fewer hold cells (F against E), but FF binds: the
derates' spread at FF is 15 ps, and a leaf buffer at FF advances the
registers by only 60% of what it does at SS, where the window ends first.
The capture registers now launched early into their own next stage and the
SRAM writes, which needed 514 hold cells more. Idle power did not change
(B against A), and the earliest port register came within 3.8 ps of the
window's edge of 33.9 ps at SS (F: -30.1 ps), a margin that a rebuild could
lose. The trial stands in commit dcc1b9f and was taken out in 09a75cc.

5. Constraints on real wires and the routed repair
==================================================

The flow read the constraints before any wire was estimated, so the mean
clock arrival that the port delays count from was taken on bare pins. Read
again after estimation or extraction, as sign-off reads them, the port paths
in the flow agree with sign-off's (run E). Hold misses of 1 to 2 ps stayed
at the SRAM data pins after detailed routing, where hold had met its 10 ps
margin on global routes. A last repair on the routed layout with extracted
wires (run G, 26 s) closed them. That stage is kept as eco.

6. Result
=========

The flow keeps A, C, E and G: hold repair pads only the ends that miss, 10 ps
margins for setup and hold after the tree and on global routes, constraints
read on real wires, and the eco stage. The capture clocks stay at the mean.
