.. ============================================================================
.. pw-09.rst    release 1.5 candidate with downsizing, record run
.. ============================================================================

====================================================
Runs pw-09, tg-16 and so-power-02: release 1.5
====================================================

1. Runs
=======

A first trial of downsizing (ds-01) ran the recovery stage with
recover_downsize on pw-07's routed layout, in a scratch folder. After the
Vt recovery, cells whose worst slack over their pins exceeded the margin by
a step took the next smaller drive of the same function and Vt, in rounds,
and the nets of the resized cells were routed again. It resized 3,633
cells and routed 2,806 nets again with no routing violation, and took full
load from 46.312 to 46.080 mW.

pw-09 is `make power-views` at commit babd26d: pw-07's RTL with the map
buffer's checker flag moved out of ``ifndef SYNTHESIS``, downsizing on, and
the margins after routing raised (routed repair 16 ps, recovery 18 ps),
since so-power-01 read the worst setup at +13.4 ps, 2.3 ps above the flow.
tg-16 is `make check-targets-power` and so-power-02 sign-off with
`--record`, both on pw-09's layout in the working checkout.

2. Layout
=========

The flow's worst setup at SS and hold at FF by stage are below, in ps.

=============================  ======  =====
Stage                          Setup   Hold
=============================  ======  =====
Clock tree                     -61.8   +3.2
Global route                   +9.2    +2.3
Detailed route                 +11.0   +1.6
Routed repair                  +17.7   +3.2
Recovery, after resizing       +7.7    -0.7
Recovery, after repairs        +16.5   +3.2
Final                          +16.7   +3.2
=============================  ======  =====

The recovery put 10,342 cells on slower twins and 3,600 on smaller drives
(2,781 nets routed again). The scan inputs went to -0.7 ps with the resized
neighbours, and their own repair pass took them to +3.2 ps. The layout
holds 2,169 hold cells.

3. Targets (tg-16)
==================

Every target script passed.

::

  pass  core_clk at ss: insertion 270.9 ps over 12963 registers, limit 380 ps
  pass  core_clk at ss: skew 38.3 ps (232.5 to 270.9 ps), limit 60 ps
  pass  core_clk at ss: 919 port-path registers from -17.1 to +13.8 ps of the mean 250.8 ps, limit 31 ps
  pass  cfg_clk at ss: skew 16.1 ps (237.4 to 253.5 ps), limit 60 ps
  vt_share: PASS, SLVT 7.7% of 61408 cells, limit 32%
  gated_flops: PASS, 99.1% of 14103 flops behind a clock gate, at least 90%
  reset_xcheck: PASS, every control output known once both resets reached their logic
  scan_shift: PASS, 16 chains shift the pattern through after their lengths
  pass  one beat in four standard-cell power 35.2% of full load, limit 40%
  pass  idle standard-cell power 9.9% of full load, limit 15%
  spare reach: PASS

Full load is 46.156 mW of standard cells (48.014 in release 1.4), one beat
in four 16.241 mW and idle 4.552 mW. Leakage is 1.628 mW, 0.081 mW of it in
standard cells. The classes are in power/analysis/release-1.5.

4. Sign-off (so-power-02)
=========================

so-power-02 passed design (the checker flag now outside ``ifndef
SYNTHESIS``), frozen, equiv, structure, slack, corners, crossings and lvs,
and its timing read the worst setup at +11.2 ps at SS: the galvo_head[1]
port into u_sheet_align.sample_head_q[1], which the flow's final timing put
at +16.7 ps. Its input buffer (BUFx2) drives 22 fF of wire with a slew of
182 ps, and sign-off's extraction reads that net 5.8 ps slower. The next
ends were port paths too (pix_tvalid into s0_pixel, +15.6 ps;
galvo_position[11], +16.7 ps). The run was stopped there, before its
power, mutants and record, and the margins after routing were raised by
the gap for run pw-10.
