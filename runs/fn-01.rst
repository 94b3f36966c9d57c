.. ============================================================================
.. fn-01.rst    first function checks of the sign-off command
.. ============================================================================

=========================================
fn-01: bench, coverage and mutants
=========================================

1. What was run
===============

`signoff run signoff/fayette_lin.toml --only lock,design,bench,coverage,mutants
-j 4` on commit 7024af4, which took 8 minutes.

2. Result
=========

lock, design, bench and coverage passed. The workload run gave 8 pixels per
cycle and a latency of 17 cycles. The mutant check caught 25 of 30 mutants
over all modules (85% needed) and passed on control logic. The report's lines
on the survivors are below.

::

  FAIL  mutants      1 of 2 items passed, 479 s
    fail all: 83.333 % (at least 85), 25 of 30 caught
    survivor 0 (all): rtl/row_control.sv:200: u_row_control.slot_marked[0] stuck at 0
    survivor 8 (all): rtl/sheet_trigger.sv:62: bit 6 of a constant inverted in 'period - 24'd256'
    survivor 9 (all): rtl/status_counters.sv:53: the value after 'count_q[i] <= 16'd1;' stuck at 1
    survivor 10 (all): rtl/map_buffer.sv:48: '(cal_tvalid & ready_copy) ? ...' stuck at 1
    survivor 14 (all): rtl/param_stage.sv:19: g_pair[3].u_param_stage.out_write inverted
    survivor 97 (control): rtl/sheet_trigger.sv:42: bit 4 of 'phase_q <= past_limit[23:0]' stuck at 1
    survivor 104 (control): rtl/lane.sv:40: g_lane[1].u_lane.ready_none_reset stuck at 1

3. Diagnosis
============

* No case released a slot that was still filling, in slot 0, so the mark
  that empties it at the end of its fill was never needed.
* Only heads 0, 1 and 7 had their triggers checked, so faults in the
  generators of heads 2 and 4 went unseen.
* The sweep of a STATUS clear against an event did not land the clear on the
  event's own edge and check the counter exactly. The interface specification
  now states the edge at which each event is counted.
* The ready copies and the parameter write of one lane pair only change when
  a lane captures a beat that is held under back-pressure, or a set written a
  cycle late. Tests that can show these at the ports are being added.
