.. ============================================================================
.. fn-02.rst    function checks after the tests for the survivors
.. ============================================================================

=========================================
fn-02: bench, coverage and mutants again
=========================================

1. What was run
===============

`signoff run signoff/fayette_lin.toml --only lock,design,bench,coverage,mutants
-j 4` on commit 8827bf2, after the tests of fn-01's diagnosis were added.

2. Result
=========

Every check passed. The report's lines are below.

::

  PASS  bench        16 of 16 items passed, 208 s
  PASS  coverage     3 of 3 items passed, 211 s
  PASS  mutants      2 of 2 items passed, 408 s
    note: survivor 10 (all): rtl/map_buffer.sv:48: '(cal_tvalid & ready_copy) ? ...' stuck at 1
  figures: bench_pixels_per_cycle=8 bench_latency_cycles=17 bench_cycles=7252

The table compares the two runs.

=====================================  ======  ======
Figure                                 fn-01   fn-02
=====================================  ======  ======
mutants caught, all modules (of 30)    25      29
mutants caught, control logic (of 20)  18      20
bench runs                             11      12
=====================================  ======  ======

3. The one survivor
===================

Survivor 10 holds the calibration ready copy of lane pair 2 high. The copy
differs from `cal_tready` only while `cal_tvalid` is high and `cal_tready` is
low, when the source must hold its beat. The lane pair's input register then
loads the held beat early and loads the same beat again at the handshake. The
SRAM write is driven by the row controller's own handshake, so no SRAM and no
port sees a difference. A case that reads a kept slot twice while the next
calibration row is held against it was added to look for one, and the mutant
still survived. It is taken as a change of power only; the sign-off command's
analysis for such mutants did not settle it within its time.
