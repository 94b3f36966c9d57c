.. ============================================================================
.. pw-01.rst    release 1.5 trial: layout measures on release 1.4
.. ============================================================================

=============================================
Run pw-01: layout measures on release 1.4
=============================================

1. Run
======

pw-01 runs the flow with release 1.5's settings on release 1.4's netlist,
without the RTL patch, so that the layout measures of the plan (release 1.5
power recovery: the plan, section 3) are measured alone: M1 (spare gates
from the reset trees, spares at the chains' ends), M2 (scan_en taken 15 ps
early in every hold repair, a delay at its root on global routes, and the
scan inputs repaired after routing at their own 3 ps margin), M5 (SRAM clock
pins taken off their leaf buffers) and M6 (threshold voltage recovery on the
routed layout). It ran in the working checkout (build folder power_dev),
after the review, and was not signed off. While the review was under way,
the same folder had served to try the new flow scripts through placement,
the clock tree and global routing, with no power measured; those runs
found the script errors that pw-01 no longer has and are not trials. Power is `make power-ratios
power-classes` on its final layout with release 1.4's bench.

2. Results
==========

The classes that the measures act on are below, in mW at TT, against
release 1.4 (pa-01).

===================================  =====  ======  =====  ======  =====
Class                                Cells  Full    Idle   Cells   Full
                                     1.4    1.4     1.4    pw-01   pw-01
===================================  =====  ======  =====  ======  =====
Clock tree above the gates           308    3.316   3.316  282     3.403
Clock tree below the gates           919    6.721   0.007  1003    6.426
Flop data                                   9.873   0.597          9.433
Logic, lanes                         23524  12.572  0.051  23468   11.872
Repair and port buffers              3528   1.376   0.255  3989    1.742
Hold cells, SRAM inputs              887    1.059   0.000  1071    1.177
Hold cells, other functional         1213   0.350   0.413  1300    0.380
Hold cells, scan data                1617   0.119   0.000  1172    0.054
Spares                               871    0.254   0.254  871     0.029
Standard cells                              48.014  6.842          46.676
===================================  =====  ======  =====  ======  =====

Idle is 6.642 mW (14.2% of full load) and one beat in four 37.1%.
Standard-cell leakage fell from 0.131 to 0.085 mW, SLVT from 0.106 to
0.062 mW. The flow's final timing is +8.0 ps setup at SS and +3.1 ps hold at
FF, against +15.1 and +8.1 in release 1.3's flow.

3. Findings
===========

M1 took the spares from 0.254 to 0.029 mW at every load. The spare reach
check with the reset enables passed on pw-01's placed layout, and release
1.4's layout, whose gates are tied high, fails it (make power-reach-bad).

The scan inputs' own pass after routing left 1,172 hold cells on scan data
against 1,617. The routed repair had found 1,105 ends under its 8 ps margin
in a first run of pw-01, most of them scan inputs, with scan_en held: the
functional constraints do not disable the scan inputs, so the margin of
that repair reached them in release 1.3 whether scan_en was free or not. The
scan enable ends kept 42 ps at FF from one delay cell at the root.

M6 put 10,456 cells on slower twins and took 0.7 mW from the lanes' logic
and 0.4 mW from flop data, whose loads are now smaller.

M5 made the SRAMs clock later, not earlier. After the tree and the later
repairs their mean arrival at FF stood 10.5 ps after the registers' mean,
against 5.9 ps in release 1.4, and the SRAM inputs took 1,071 hold cells
against 887. The pin moved onto a net driven by a smaller buffer over the
leaf's wire, and the repairs rebalanced the rest. M5 is dropped from the
flow.

The worst setup path is the galvo_position input into
u_sheet_align.sample_position_q, whose clock reaches it 43 ps before the
mean at SS and 25 ps after it at FF, so the routed repair padded its hold
with two delay cells that cost its setup. That port register was already
the worst path of release 1.3 (+15.1 ps), and the draw moved it.

4. Not checked
==============

pw-01 was not signed off, and its clock report, IR drop and scan shift were
not run. Its netlist is release 1.4's, so the RTL measures M3 and M4 are
not in it.
