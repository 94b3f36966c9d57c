.. ============================================================================
.. route-05.rst    new hold repair and the eco stage, with eco-01 to eco-03
.. ============================================================================

==========================================
route-05: hold repair and the eco stage
==========================================

1. What was run
===============

route-05 is the layout of commit e74196b's flow from the same netlist as
route-04: hold repair pads only the ends that miss, the margins are 10 ps
after the tree and on global routes, the constraints are read on real wires,
and the routed layout gets a last repair (eco) to 10 ps of setup and 8 ps of
hold. The flow took 7 minutes from the netlist to the GDS on 8 threads, and
it gave the same results as run E of hold-01 from the same inputs.

The whole sign-off run full-04 read it with the RTL of the working tree
(commit 9bf6df5 and the bench's new checks, netlist unchanged). Three more
runs changed only the eco stage and were judged by sign-off's slack check
alone (`--only slack`).

2. Result of full-04
====================

Every check passed except record, whose cell area of 9,304 um2 lies more
than 2% below full-03's 9,516 um2 in runs/signoff.csv, since 4,800 hold
cells are gone. The figures below compare it with full-03.

================================  ==============  ==============
Figure                            full-03         full-04
================================  ==============  ==============
setup slack, func SS              +1.1 ps         +14.5 ps
hold slack, FF                    +5.0 ps         +2.6 ps
clock skew                        34.3 ps         33.8 ps
port skew                         18.4 ps         18.3 ps
clock-pin slew at TT              33.0 ps         34.2 ps
static IR drop                    2.40%           2.35%
power at full load                72.9 mW         72.6 mW
placed cells                      58,590          54,729
cell area                         9,516 um2       9,304 um2
utilization                       65.8%           65.0%
================================  ==============  ==============

The worst hold path ran from a map-buffer input register to an SRAM data
pin, which the eco stage had left at +8.1 ps on its own extraction.

3. The eco stage's hold margin
==============================

The eco stage repairs on the router's extraction, and sign-off's reads hold
at the SRAM data pins about 5 to 8 ps lower. A larger margin on every end
padded ends all over the block.

========  ==============================================  ======  =========  =========
Run       Eco stage                                       Cells   Setup      Hold
                                                                  sign-off   sign-off
========  ==============================================  ======  =========  =========
route-05  hold margin 8 ps                                54,729  +14.5 ps   +2.6 ps
eco-01    hold margin 12 ps                               56,717  +14.6 ps   +4.3 ps
eco-02    hold margin 15 ps                               58,804  -          -
eco-03    8 ps, and 16 ps of hold uncertainty at the      54,817  +14.5 ps   +4.8 ps
          SRAM clock pins
========  ==============================================  ======  =========  =========

eco-02 was not judged by sign-off, since its 4,000 extra cells ruled it
out. eco-03 is kept (commit 7d4ec94): its worst hold path is a scan path
(map-buffer input register to a lane register's SI), no longer an SRAM pin.
