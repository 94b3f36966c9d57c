.. ============================================================================
.. pa-01.rst    power analysis of release 1.4
.. ============================================================================

====================================
Run pa-01: power of release 1.4
====================================

1. Run
======

pa-01 is `make power-analysis-1.4` on release 1.4's final layout (the record
run full-15's, rebuilt equal by its sums) and the dumps of its own power run
(check-targets-eco2, tg-13): the bench's workload, quarter_load and idle
windows at 625 ps, the final SPEF, TT. `scripts/power_classes.tcl` splits
the power by cell into classes and `scripts/sram_accesses.py` counts the
SRAM clock edges, reads and writes in the same dumps. The tables are
committed in power/analysis/release-1.4.

2. Results
==========

The classes below add up to the power report's totals in every run (pass
lines of the script), 83.414 mW at full load with the SRAMs.

===================================  =====  ======  =======  =====
Class                                Cells  Full    Quarter  Idle
===================================  =====  ======  =======  =====
Clock tree above the gates           308    3.316   3.316    3.316
Clock tree below the gates           919    6.721   1.671    0.007
Clock gates                          326    0.677   0.397    0.180
Flop clock pins, gated               13064  8.912   2.246    0.038
Flop clock pins, free-running        949    1.536   1.536    1.536
Flop data                                   9.873   3.266    0.597
Logic, lanes                         23524  12.572  3.372    0.051
Logic, other units                   13655  1.249   0.460    0.194
Repair and port buffers              3528   1.376   0.634    0.255
Hold cells, SRAM inputs              887    1.059   0.238    0.000
Hold cells, other functional         1213   0.350   0.417    0.413
Hold cells, scan data                1617   0.119   0.036    0.000
Scan enable tree and its hold cells  806    0.000   0.000    0.000
Spares                               871    0.254   0.254    0.254
Standard cells                              48.014  17.843   6.842
SRAMs                                12     35.401  9.607    1.547
===================================  =====  ======  =======  =====

Power is in mW. Leakage is 1.678 mW: SRAMs 1.547, SLVT 0.106, LVT 0.020,
RVT 0.006. The SRAMs make 7.80 clock edges a cycle at full load (23,476
reads and 22,448 writes over 5,886 cycles), 7,144 reads and 6,128 writes at
one beat in four and none at idle. Their chip enables are tied high, so an
edge is an access.

The free-running flops by unit are below. The clock-pin power of a
free-running flop is about 1.6 uW at every load.

===================  =====
Unit                 Flops
===================  =====
u_sheet_align        431
lanes (8)            144
u_row_control        134
u_status_counters    90
u_output_fifo        55
u_core_reset         39
u_beat_sideband      17
u_map_buffer         16
u_csr_regs           12
param stages (4)     4
u_row_param_read     5
u_cfg_reset          2
===================  =====

3. Hold cells of release 1.3's routed repair
============================================

The same classing on release 1.3's routed layout before and after its
routed repair (2,824 and 3,733 hold cells) puts the repair's 909 cells on
735 scan inputs, 156 SRAM inputs, 13 other functional ends and 5 scan
enable pins. The functional hold margin of that repair (8 ps) reaches the
scan inputs, since the functional constraints do not disable them.

4. Not checked
==============

The clock-pin share of a flop is its power with every other pin quiet, a
model of the split, not a measurement. The classes are TT power from the
same dumps as release 1.4's own power run. The SS and FF corners were not
analysed.
