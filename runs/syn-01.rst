.. ============================================================================
.. syn-01.rst    first synthesis and the lane-count decision
.. ============================================================================

=========================================
syn-01: first synthesis at full size
=========================================

1. What was run
===============

The full RTL with `LANES = 8` was synthesized at the slow corner (678 ps,
LVT, RVT and SLVT libraries, registers and clock gates kept) with
`make synth`. The netlist was proved equal to the RTL by the equivalence
checker in 20 s.

2. Result
=========

The summary report gives the counts below.

================  ===========  ============
Kind              Instances    Area (um2)
================  ===========  ============
flops             13,929       4,063
clock gates       308          81
SRAM macros       12           8,256
logic             33,643       3,427
total             47,892       15,827
================  ===========  ============

Each lane is 3,292 cells and 742 flops, against 6,000 cells and 850 flops in
the plan. The lane chooses its gain before the multiply, so it has one trim
product and one gain multiply instead of two of each. The sheet alignment
unit is 6,886 cells against 3,500, because the exact loop needs each head's
integrator, correction, period, phase and active period.

3. Decision
===========

Eight lanes fit this machine's sign-off with room to spare, so `LANES` stays
at 8. The plan's 66,000 synthesized cells become about 48,000, and the
planned 80,000 placed cells become about 55,000 (placement adds the scan
swap, repair buffers and, later, the clock tree and hold buffers). The
locked cell ceiling of 160,000 is unaffected. Nothing was added to reach a
size.
