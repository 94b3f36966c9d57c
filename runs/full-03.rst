.. ============================================================================
.. full-03.rst    whole sign-off run on route-04
.. ============================================================================

==========================================
full-03: whole sign-off, route-04
==========================================

1. What was run
===============

`signoff run signoff/fayette_lin.toml -j 8 --record` on the layout of
route-04 (RTL 7024af4, flow 5266c85), both modes, every check. It took 33
minutes and wrote runs/signoff.csv.

2. Result
=========

Every check passed. The report's closing lines are below.

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fayette_lin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are below.

================================  ==============
Figure                            full-03
================================  ==============
setup slack, func SS              +1.1 ps
setup slack, shift SS             +6,516 ps
hold slack, FF                    +5.0 ps
clock skew                        34.3 ps
clock latency                     267 ps
port skew                         18.4 ps
clock-pin slew at TT              33.0 ps
static IR drop                    2.40% (16.8 mV)
power at full load                72.9 mW
of it SRAMs                       32.8 mW
placed cells                      58,590
utilization                       65.8%
wire length                       344,062 um
================================  ==============

3. Notes and what was not checked
=================================

The command's notes that bear on the result: paths that touch the SRAMs and
SRAM power are estimates, because the SRAM Liberty is typical only; the DRC
deck ran on 68 of the die's 336 windows; the SRAMs are black boxes in DRC and
LVS; the rtl check rests 872 of 42,885 compare points on 20,000 random
cycles; and the drop is fed over the block's 38 M9 pin shapes of each net.
The setup margin of 1.1 ps is small.

4. Worst setup paths
====================

The ten worst setup paths of the func mode at SS were read on full-03's
layout and parasitics with the functional constraints, one path per
endpoint. The column "dominant step" names the cell or net with the largest
single delay on the path.

=====  ==================  =================================================  ==================================
Slack  Start               End                                                Dominant step
=====  ==================  =================================================  ==================================
 +1.1  scan_in[15]         u_map_buffer.g_pair[3].input_word[63]/SI           hold7023 (HB3xp67), 79.0 ps
 +3.2  scan_in[12]         g_lane[6].u_lane.s3_difference[13]/SI              hold7030 (HB3xp67), 85.7 ps
+13.3  cal_tvalid          u_row_control.slot_bad[2]/D                        u_row_control._1757_ (OA33x2), 63.8 ps
+13.8  scan_in[1]          g_lane[6].u_lane.u_root.g_step[2]...state[28]/SI   hold7468 (HB4xp67), 102.3 ps
+15.8  cal_tvalid          u_row_control.write_slot[2]/D                      hold9729 (hold buffer), 49.2 ps
+16.4  scan_in[5]          g_lane[6].u_lane.u_root.g_step[0]...state[26]/SI   hold7472 (HB4xp67), 102.6 ps
+18.0  scan_in[0]          g_lane[6].u_lane.u_root.g_step[2]...state[32]/SI   hold7026 (HB4xp67), 101.3 ps
+19.4  scan_in[6]          g_lane[6].u_lane.s6_electrons[17]/SI               hold7471 (HB4xp67), 102.1 ps
+19.6  scan_in[7]          g_lane[6].u_lane.s5_product_lower[10]/SI           hold7470 (HB4xp67), 103.1 ps
+19.7  cal_tvalid          u_row_control.slot_bad[0]/D                        u_row_control._1751_ (OA33x2), 63.8 ps
=====  ==================  =================================================  ==================================

Seven of the ten run from a scan input to the first flop of its chain. In
the functional mode `scan_in` has half a period of input delay (339 ps), and
hold repair had put four to five delay cells (250 to 300 ps at SS) on each of
these wires. At FF they met hold by 25 to 50 ps, so most of that delay was
padding that the repair keeps in hand by default at ends that already met.
The other three run from `cal_tvalid`, which arrives at 270 ps, through the
row control's slot logic, whose eight levels are led by an OA33 and a hold
buffer that a path from a register needed.

Both causes are fixed in the flow: hold repair pads only the ends that miss,
and a last repair on the routed layout aims at 10 ps of setup on extracted
wires (hold-01). On the next layout, route-05, no scan-input path is among
the ten worst: sign-off run full-04 read +14.5 ps at SS, from `cal_tvalid`
to the row control's request registers, then lane multiplier and difference
paths from +22.4 ps.
