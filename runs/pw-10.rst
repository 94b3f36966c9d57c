.. ============================================================================
.. pw-10.rst    release 1.5 candidate: record run
.. ============================================================================

=================================================
Runs pw-10, tg-17 and so-power-03: release 1.5
=================================================

1. Runs
=======

pw-10 is `make power-views` in the working checkout at commit ba4e91a:
pw-09 with the margins after routing raised to 21 ps (routed repair) and
23 ps (recovery). tg-17 is `make check-targets-power` and so-power-03
sign-off with `--record` (signoff/fayette_lin_power.toml), both on pw-10's
layout. The layouts of releases 1.0 to 1.4 that sign-off's frozen check and
`make fingerprints` use were rebuilt equal to their records by 24 sums in
the CI run ci-16 (a fresh clone of 550263f with an empty HOME, 42 minutes),
whose flow scripts pw-10 shares.

2. Layout
=========

The flow's worst setup at SS and hold at FF by stage are below, in ps.

=============================  ======  =====
Stage                          Setup   Hold
=============================  ======  =====
Clock tree                     -61.8   +3.2
Global route                   +9.2    +2.3
Detailed route                 +11.0   +1.6
Routed repair                  +22.6   +3.1
Recovery, after resizing       +8.4    -1.0
Recovery, after repairs        +21.8   +3.2
Final                          +21.6   +3.2
=============================  ======  =====

The recovery put 9,608 cells on slower twins and 3,555 on smaller drives
(2,732 nets routed again), and the scan inputs' own pass took them from
-1.1 ps back to +3 ps. The layout holds 2,169 hold cells and 61,404 cells.

3. Targets (tg-17)
==================

Every target script passed.

::

  pass  core_clk at ss: insertion 270.3 ps over 12963 registers, limit 380 ps
  pass  core_clk at ss: skew 38.1 ps (232.3 to 270.3 ps), limit 60 ps
  pass  core_clk at ss: 919 port-path registers from -17.3 to +13.3 ps of the mean 250.8 ps, limit 31 ps
  pass  cfg_clk at ss: skew 15.9 ps (237.4 to 253.2 ps), limit 60 ps
  vt_share: PASS, SLVT 8.1% of 61404 cells, limit 32%
  gated_flops: PASS, 99.1% of 14103 flops behind a clock gate, at least 90%
  reset_xcheck: PASS, every control output known once both resets reached their logic
  scan_shift: PASS, 16 chains shift the pattern through after their lengths
  pass  one beat in four standard-cell power 35.2% of full load, limit 40%
  pass  idle standard-cell power 9.8% of full load, limit 15%
  spare reach: PASS

Full load is 46.243 mW of standard cells (48.014 in release 1.4, -3.7%),
one beat in four 16.270 mW and idle 4.555 mW. Leakage is 1.630 mW, 0.083 mW
of it in standard cells. The classes are in power/analysis/release-1.5 and
the integration datasheet, section 16.1.

4. Sign-off (so-power-03)
=========================

so-power-03 ran in the working checkout with `--record` and wrote the 20
figures of fayette_lin_power to runs/signoff.csv. Its verdict is below.

::

  OPEN  goals        4 of 7 items passed, 0 s
        fail power_mw: 80.904 (at most 77.8) [open: ...]
        fail standard_cell_power_mw: 45.528 (at most 42.5) [open: ...]
        fail leakage_power_mw: 1.6302 (at most 1.3) [open: ...]
  SIGNOFF OPEN fayette_lin_power (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, among them lock, frozen (ports, pins, pin order
and outline against release 1.4), design, equiv, rtl, bench (16 of 16),
coverage (99.0% of lines), mutants (100% and 100%), gatesim (24 of 24),
constrained, crossings, clocks, slack, IR and DRC. Setup is +20.3 ps at SS
(func) and +5,293 ps in shift, hold +1.8 ps at FF, skew 39.0 ps and port
skew 20.3 ps, the drop 1.46% (10.3 mV), 53,876 cells synthesized and 61,404
placed. The setup goal of +15 ps is met. The open goals are in tb/pending
with their causes. The integration tables of release 1.5
(doc/integration_tables_power.rst) come from pw-10, tg-17 and so-power-03.

so-power-03's output folder was later emptied by the start of another
sign-off run on the same folder, which was stopped; its log, its figures
in runs/signoff.csv and the integration tables made from it are kept.
