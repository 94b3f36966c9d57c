.. ============================================================================
.. pw-04.rst    release 1.5 trials: coarse gates taken out
.. ============================================================================

=============================================
Runs pw-04 and pw-05: coarse gates taken out
=============================================

1. Runs
=======

Both trials keep the fine gates of the power patch and the layout measures
(M1, M2, M6) and take out what pw-02 showed to cost timing. pw-04 puts the
output FIFO back as in release 1.4 (no FIFO gate, and its pointers, count
and output flags free-running), so that out_tready reaches no new gate.
pw-05 also takes out the coarse gates of the lanes, the beat sideband, the
map buffer, the parameter reader and the loop: each of their outputs is the
unit's clock. The RTL of each trial is the patch of commit d991cf3 edited
in the build folder (power_varA, power_varB). Neither was signed off.

2. Results
==========

The worst setup slack at SS by stage is below, in ps.

==================  ======  ======
Stage               pw-04   pw-05
==================  ======  ======
Placement           -9.8    -15.8
Clock tree          -31.2   -61.7
Global route        -26.2   +7.3
Detailed route              +10.6
Routed repair               +10.6
Recovery                    +11.2
==================  ======  ======

pw-04 stopped at the global route gate. Its worst path ran from the
register file's LINE_PERIOD (cfg_clk) into a head's period register behind
its new gate. With the lanes' coarse gates in place the tree stayed deep,
so the FIFO alone was not the cause.

pw-05 routed and its power was measured with release 1.4's bench
(power-ratios, power-classes). The classes that changed most are below, in
mW at TT.

===================================  ======  =====  ======  =====
Class                                Full    Idle   Full    Idle
                                     1.4     1.4    pw-05   pw-05
===================================  ======  =====  ======  =====
Clock tree above the gates           3.316   3.316  2.460   2.460
Clock tree below the gates           6.721   0.007  7.048   0.264
Flop clock pins, gated               8.912   0.038  9.134   0.373
Flop clock pins, free-running        1.536   1.536  0.492   0.492
Flop data                            9.873   0.597  9.347   0.451
Logic, lanes                         12.572  0.051  11.968  0.027
Hold cells, SRAM inputs              1.059   0.000  1.216   0.000
Spares                               0.254   0.254  0.029   0.029
Standard cells                       48.014  6.842  45.520  5.168
===================================  ======  =====  ======  =====

Full load fell 5.2%, one beat in four is 34.6% and idle 11.4% of full load.
The free-running flops are 301: the 67 that the patch leaves, the lanes'
144 valid, first and ready flops, the beat sideband's 17, the FIFO's 55 and
the reader's and loop's 18, which lost their gates with the coarse ones.
Fewer free-running sinks took 0.86 mW from the tree above the gates.

3. Findings
===========

Coarse gates at this clock cost more timing than the slack of the block
holds, and without them idle stays above 10%. At idle, 0.50 mW goes to the
input buffers and hold cells of pix_tdata and cal_tdata, which the bench
drives with filler data while valid is low (a read of pw-05's layout by
port), and 0.49 mW to the free-running flops.
