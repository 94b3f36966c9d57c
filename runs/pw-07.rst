.. ============================================================================
.. pw-07.rst    release 1.5 candidate layout and its targets
.. ============================================================================

==================================================
Runs pw-07, tg-15 and pw-08: the release 1.5 layout
==================================================

1. Runs
=======

pw-07 is `make power-views` in the working checkout at commit 2846a59's
RTL patch and the flow of commit bee1c69: the patched RTL synthesized with
release 1.2's settings, the flow with grade/settings.tcl, base/settings.tcl
and power/settings.tcl, the recovery stage, the final layout and its views.
Its layout has pw-06b's figures at every stage, since the RTL and settings
are the same. tg-15 is `make check-targets-power` on it. pw-08 is pw-07
with two BUFx4 behind each of the map buffer's pair gates, as in pw-06c.

2. Results
==========

The flow's worst setup at SS and hold at FF by stage are below, in ps.

==============  ======  =====
Stage           Setup   Hold
==============  ======  =====
Clock tree      -61.8   +3.2
Global route    +9.2    +2.3
Detailed route  +11.0   +1.6
Routed repair   +11.0   +3.2
Recovery        +11.0   +3.3
Final           +11.1   +3.2
==============  ======  =====

Every target script passed in tg-15. Its lines are below.

::

  pass  core_clk at ss: insertion 270.9 ps over 12963 registers, limit 380 ps
  pass  core_clk at ss: skew 38.3 ps (232.6 to 270.9 ps), limit 60 ps
  pass  core_clk at ss: 919 port-path registers from -16.8 to +13.8 ps of the mean 250.8 ps, limit 31 ps
  pass  cfg_clk at ss: skew 17.1 ps (237.4 to 254.5 ps), limit 60 ps
  vt_share: PASS, SLVT 7.1% of 61261 cells, limit 32%
  gated_flops: PASS, 99.1% of 14103 flops behind a clock gate, at least 90%
  utilization final        68.2% of the core (start 62.0%, +6.2 points)
  reset_xcheck: PASS, every control output known once both resets reached their logic
  scan_shift: PASS, 16 chains shift the pattern through after their lengths
  pass  one beat in four standard-cell power 35.2% of full load, limit 40%
  pass  idle standard-cell power 9.8% of full load, limit 15%
  spare reach: PASS

The power classes of pw-07 are committed in power/analysis/release-1.5
(make power-classes-1.5). Full load is 46.312 mW of standard cells, one beat
in four 35.2% and idle 9.8%. Leakage is 1.625 mW, 1.547 mW of it the SRAMs'
and 0.078 mW the standard cells' (SLVT 0.054). The layout holds 2,153 hold
cells (3,733 in release 1.4) and 366 clock gates besides the 52 spare gates. The recovery put 10,849 cells on slower twins.

pw-08 stopped at the global route gate with -33.4 ps, on the same lane path
as pw-06c: both the clock tree after the delays and the repair after it
differ from pw-07's. The delay behind the pair gates was not tried again.

3. Sign-off (so-power-01)
=========================

so-power-01 ran sign-off on pw-07's layout in the working checkout with
`--record` (signoff/fayette_lin_power.toml): 27 checks passed, among them
frozen (ports, pins, pin order and outline against release 1.4),
constrained, equiv and rtl, bench 16 of 16, coverage, mutants (100% and
100%), gatesim 24 of 24, clocks, IR and DRC. Two failed.

::

  FAIL  design       13 of 14 items passed
        fail rtl/tool_switches: 1 places where one tool reads other code than another, assertions aside: .../rtl/map_buffer.sv:34 `ifndef SYNTHESIS
  FAIL  goals        3 of 7 items passed
        fail setup_slack_ns: 0.01338 (at least 0.015)
        fail power_mw: 80.981 (at most 77.8) [open: ...]
        fail standard_cell_power_mw: 45.604 (at most 42.5) [open: ...]
        fail leakage_power_mw: 1.6247 (at most 1.3) [open: ...]

The patch had put a checker's reset flag under ``ifndef SYNTHESIS`` in
the map buffer, which the simulator and synthesis then read differently. It
now stands outside, as in the output FIFO, and synthesis drops it. The worst
setup, +13.4 ps, is a lane path (s1_pixel into s2_difference), 2.3 ps above
the flow's final +11.1 ps, so the routed repair's margin of 10 ps and the
recovery's 14 ps left too little for the +15 ps goal. Constrained and equiv
passed with the spare gates enabled from the reset trees and the spares at
the chains' ends, where so-base-01 had failed both. Power was 80.98 mW
(82.65 in release 1.4), 45.60 mW of it in standard cells, leakage 1.625 mW,
the drop 1.55% and skew 38.3 ps (port 20.0 ps), hold +2.0 ps at FF.

4. Not checked
==============

The delay behind the pair gates was not measured in power, since neither
layout routed.
