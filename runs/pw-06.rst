.. ============================================================================
.. pw-06.rst    release 1.5 trials: unit gates, isolation, clock delay
.. ============================================================================

=====================================================
Runs pw-06a to pw-06c: unit gates, isolation, delay
=====================================================

1. Runs
=======

Each trial starts from pw-05 (fine gates, no coarse gates, the FIFO as in
release 1.4) and adds one measure that pw-05's classes point to.

=======  ==============================================================
Run      Change against pw-05
=======  ==============================================================
pw-06a   the lane, sideband, reader and loop gates put back, each
         clocking only its unit's own pipeline registers (its other
         gates stay on core_clk), and the map buffer's gate left out
pw-06b   pw-06a, with pix_tdata and cal_tdata held at zero while their
         valid is low (input isolation)
pw-06c   pw-06b, with two BUFx4 behind each of the map buffer's four
         pair gates, so that the calibration input words, which write
         the SRAMs, clock about 25 ps later at FF than the SRAMs
=======  ==============================================================

The RTL of each was edited in its build folder (power_varC to power_varE)
from the patch of commit d991cf3. None was signed off.

2. Results
==========

Power is in mW at TT (power-ratios). Setup and hold are the flow's final
figures at SS and FF, in ps.

=======================  ======  ======  ======  ======
Figure                   pw-05   pw-06a  pw-06b  pw-06c
=======================  ======  ======  ======  ======
Full load                45.520  46.422  46.312  -
One beat in four         34.6%   35.4%   35.2%   -
Idle                     11.4%   10.9%   9.8%    -
Setup                    +11.2   +10.5   +11.1   -
Hold                     +3.2    +3.1    +3.2    -
Free-running flops       301     122     122     122
=======================  ======  ======  ======  ======

pw-06c stopped at the global route gate (-33.4 ps, a lane path from
s2_gain to s3_trim_lower, which pw-06b met): its tree came out with one
buffer at the cfg_clk root against four, and the repair on global routes
ended elsewhere. It was not repeated.

3. Findings
===========

The unit gates took the free-running flops from 301 to 122 and idle from
11.4% to 10.9%. Input isolation took another 0.51 mW from idle, where the
bench drives filler data while valid is low, and idle met 10% (9.8%).
Neither measure lowers full load: every gate is open at eight pixels a
cycle, and each adds its own clock pin and enable logic. Full load moved
between 45.5 and 46.4 mW from one layout to the next, the clock tree below
the gates alone by 0.5 mW.

pw-06b's RTL is the released patch (power/rtl.patch after commit
d991cf3), and its classes are below.

===================================  ======  =====  ======  =====
Class                                Full    Idle   Full    Idle
                                     1.4     1.4    pw-06b  pw-06b
===================================  ======  =====  ======  =====
Clock tree above the gates           3.316   3.316  2.533   2.533
Clock tree below the gates           6.721   0.007  7.229   0.262
Flop clock pins, gated               8.912   0.038  9.383   0.369
Flop clock pins, free-running        1.536   1.536  0.199   0.199
Flop data                            9.873   0.597  9.179   0.204
Repair and port buffers              1.376   0.255  1.976   0.455
Hold cells, SRAM inputs              1.059   0.000  1.065   0.000
Hold cells, other functional         0.350   0.413  0.188   0.080
Hold cells, scan data                0.119   0.000  0.037   0.000
Spares                               0.254   0.254  0.029   0.029
Standard cells                       48.014  6.842  46.312  4.553
===================================  ======  =====  ======  =====

The isolation ANDs stand at the top level, so they count with the repair
and port buffers.
