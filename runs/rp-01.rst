.. ============================================================================
.. rp-01.rst    releases 1.4.1, 1.5.1 and 1.6.1: row release repaired
.. ============================================================================

=================================================================
Runs rp-01 to rp-08: the row release repaired in three releases
=================================================================

1. Cause
========

With two pixel rows lost and calibration one row ahead, or three at any
lead, releases 1.0 to 1.6 hold three slots whose pixel rows have passed.
The row controller released the read slot at a row's end only when the
row's own tag was found in it or in a later slot, so every later row kept
the read slot, was zeroed, and `cal_tready` stayed low until core_rst_n.
The lost-row cases of the bench (three leads, bursts of two, three and six
lost pixel rows and four lost calibration rows) stop every frozen release
on the watchdog with calibration beats left::

  repair-lost-rows-before-r141: lost_rows_min caught, BENCH FAIL no progress
    for 6000 cycles (pixel 3072/9472, calibration 4096/11264, ...)

(`make repair-lost-rows-before`, likewise for one and two rows ahead and on
release 1.5's and 1.6's RTL.)

2. Rule
=======

The rule went through four forms, each tried in the model against its own
bench cases, then against a probe of scenarios that the cases do not hold
(several heads in turn, a head that stops, frame restarts, one-beat rows,
bursts of lost calibration rows).

=====  ======================================================================  =============================================
Form   Release at a row's end                                                  Found by the model or the probe
=====  ======================================================================  =============================================
1      slots at or before the row's tag (its head) released; a                 errors case locked: a later block's rows of
       calibration row at or before the last pixel row dropped on arrival      head 0 go back in number, so they were dropped
2      as 1, drops only while rows are out of step and never into the          8 heads in turn with 3 lost rows: every later
       read slot                                                               row zeroed; stopped heads lock the slots
3      a slot is passed against its own head's last pixel row; a read          a burst of 3 or more lost calibration rows
       slot kept three times is released with every queued slot                locks or keeps the streams 3 rows apart
4      as 3, the read slot alone released at the third keep                    (section 5)
=====  ======================================================================  =============================================

The csr test's foreign one-beat pixel row (tag 0x0456 on a slot of 0x0123,
both head 0) now passes the slot by row order, so it takes head 4 (0x2456)
in the repaired bench. The errors case's second block of tags continues
each head's rows, where the frozen generator restarted them at random row
numbers. The sign-off bench takes at most twelve runs, so the errors run
also plays the three lost-row cases, each after a core reset.

3. Layouts
==========

Each repaired release is laid out with its frozen release's settings in a
folder of its own (`make r141-final` and so on, five threads). The record
layouts are rp-04 for release 1.4.1 (RTL form 4), rp-07 for release
1.5.1 and rp-08 for release 1.6.1 (form 4 with the tag equality
registered apart, section 4), the last two placed from their frozen
release's registers. Release 1.6.1 takes every signal pin of release 1.6's
final layout (repair/slot_pins_1.6.tcl, made by grade/slot_pins.py), since
release 1.6 placed its pins by side from its placement and rp-07's own
placement moved 311 of the 798 (rel-17, frozen check). The flow's worst setup
at SS and hold at FF by stage, in ps:

====================  ==============  ==============  ==============
Stage                 1.4.1 (rp-04)   1.5.1 (rp-07)   1.6.1 (rp-08)
====================  ==============  ==============  ==============
Placement             +1.8 / 0.2      +8.5 / 0.2      +16.6 / 0.2
Tree                  +0.7 / 3.2      -61.7 / 3.2     +0.1 / 3.2
Global route          +5.8 / 2.3      +7.7 / 2.2      +3.7 / 2.4
Detailed route        -1.0 / 1.5      +8.2 / 1.0      +3.3 / -0.9
Routed repair         +10.6 / 8.1     +13.7 / 3.0     +19.4 / 3.0
Recovery              -               +17.4 / 3.1     +17.3 / 3.1
Final                 +10.6 / 8.1     +1.9 / 3.1      +17.4 / 3.1
====================  ==============  ==============  ==============

Release 1.4.1's flow repairs to its 10 ps margin (release 1.3's settings),
and its worst ends are the new order registers behind pix_tuser and
cal_tuser and the request head behind cal_tvalid (+10.6 to +12.8 ps).
Release 1.5.1's final worst is out_tready into the output FIFO's clock
gates: its tree's mean arrival at SS is 299.6 ps against 275.4 ps in
release 1.5's layout, and the port budgets count from the mean, while the
gates clock at 137 ps. The routed stages read that path 15 ps higher than
the final extraction. Global routing left overflow on one to four gcell
edges in each, all with free physical tracks, and detailed routing left no
violation.

The earlier layouts decided the placement and the RTL of the order and
equality registers:

=============  ======  ================================================================
Run            Form    Result
=============  ======  ================================================================
rp-01 (1.4.1)  2       final +10.3 ps; pix_tuser through the take select and the
                       subtraction into the order registers (then registered on both
                       row tags, so the handshakes only select)
rp-01 (1.5.1)  2       final +0.9 ps, out_tready into the output FIFO's gates
rp-01 (1.6.1)  2       stopped at global route, -24.2 ps, out_tready into the FIFO's
                       gates, which rose 40 um from the south edge
rp-02 (1.5.1)  3       stopped at global route, -46.4 ps, LINE_PERIOD into the period
                       registers through two hold cells; the sheet loop moved to the
                       west end
rp-02 (1.6.1)  3       stopped at global route, -25.3 ps, out_tready as in rp-01
rp-03 (1.5.1)  3       from release 1.5's registers: final +4.0 ps (out_tready)
rp-03 (1.6.1)  3       from release 1.6's registers: final +17.6 ps
rp-04 (1.5.1)  4       from release 1.5's registers: stopped at global route,
                       -70.1 ps, chain 1 ending at a spare 400 um from scan_out[1]
rp-04 (1.6.1)  4       from release 1.6's registers: final +16.9 ps
rp-05 (1.5.1)  4       chains ending east: final +10.0 ps, but the moved spares left
                       the core_clk chains 845 to 914 flops long, which the
                       floorplan check rejected in CI (ci-22)
rp-06 (1.5.1)  4       chains of equal length: stopped at global route, -69.4 ps,
                       cal_tvalid through the take select into the tag equality
                       registers
rp-07 (1.6.1)  4       final +14.3 ps, but its pins placed by side from its own
                       placement: 311 of release 1.6's 798 signal pins elsewhere,
                       which sign-off's frozen check rejected (rel-17)
=============  ======  ================================================================

A placement from scratch put the units on the port paths of releases 1.5
and 1.6 elsewhere each time the netlist changed by a few hundred cells, so
releases 1.5.1 and 1.6.1 start from their frozen release's registers and
clock gates (14,391 and 14,381 of them), which puts the output FIFO and
the sheet loop back where those releases closed them. The repair's
registers then moved the scan bands of release 1.5.1 by height and left a
band whose only spares stood at the west end; its settings let such spares
join a band that ends east, in exchange for as many design flops
(`spare_chains_east`). Release 1.5's row controller took the equality
registers out of the handshake's path as the order registers (rp-07).

4. Sign-off
===========

Release run rel-17 took a fresh clone of 7eda823 with an empty build
folder (106 minutes, beside ci-24 and ci-25). Every rebuilt layout matched
its record's sums: releases 1.3, 1.5 and 1.6, and rp-04, rp-07 (1.5.1) and
rp-07 (1.6.1). Its verdicts, with the own target scripts that make ran
after each:

* 1.4.1 (rp-04): SIGNOFF PASS, 29 checks passed; setup +15.0 ps, hold
  +5.4 ps, power_mw 83.29 mW. Target scripts (tg-r141-01) all passed:
  insertion 280.2 ps, skew 42.4 ps at SS, port-path registers -20.3 to
  +15.4 ps of the mean, SLVT 17.3%, 92.5% of flops gated, idle 14.6% and
  one beat in four 37.4% of 48.52 mW, the reach of the spares and the
  floorplan check on the floorplan and placed layout.
* 1.5.1 (rp-07): SIGNOFF FAIL, 28 checks passed, goals 4 of 6: power_mw
  81.21 mW (goal 77.8) and its standard cells 45.84 mW (goal 42.5), the
  goals that release 1.5 leaves open; setup +19.2 ps met its goal of +15 ps,
  hold +2.1 ps. Target scripts (tg-r151-01): idle 9.2%, one beat in four
  35.2%, leakage 0.084 mW passed, full-load cell power 46.57 mW against
  46.26 mW failed, after which make stopped; `make r151-check-floorplan`
  on the same build then passed.
  A second sign-off of the same layout in rel-17's clone at 75304e7, with
  the two goals listed in tb/pending (so151-03), gave SIGNOFF OPEN with 29
  checks passed, its record check among them.
* 1.6.1 (rp-07): the frozen check failed on the pins and their order (311
  of 798 signal pins moved), so the sign-off was stopped; its target
  scripts (tg-r161-01) gave idle 10.9% against 10% and full-load cell power
  47.04 mW.

Power classes of rp-07 against the releases' own layouts, full load at TT
(mW, cells):

=============================  ==============  ==============  ==============  ==============
Class                          1.5 (pw-11)     1.5.1 (rp-07)   1.6 (m128-01)   1.6.1 (rp-07)
=============================  ==============  ==============  ==============  ==============
Tree above the gates           2.53 (229)      2.22 (141)      2.21 (154)      2.96 (336)
Tree below the gates           7.23 (951)      7.63 (1,051)    7.11 (1,065)    7.26 (1,094)
Gated flops, clock pins        9.41            9.57            9.44            9.63
Flops, data                    9.18            9.31            9.57            9.72
Repair and port buffers        1.97 (4,535)    1.79 (4,534)    1.44 (4,266)    1.36 (4,347)
=============================  ==============  ==============  ==============  ==============

The tree above the gates clocks at every load, so rp-07's 0.75 mW more
there is also its idle difference (5.11 against about 4.34 mW). Counted
from the final DEF, from the clock ports to the first clock gate, rp-07 has
336 buffers above the gates, nine levels deep, where release 1.6 has 154 in
seven and rp-08, with release 1.6's pins, has 167 in eight; why rp-07's
tree grew is not known. Release 1.5.1's difference is below the gates and
at the repair's 111 more flops.

Release 1.6.1 with release 1.6's pins (rp-08, b0a5ea4) went to release run
rel-18 on a fresh clone with an empty build folder (`make ci-sources`,
`make m128-final`, `make signoff-1.6.1 SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=6`), whose clone was moved on to 8f89044, which changes
tb/pending alone, before its sign-off began. Releases 1.6's and 1.6.1's
layouts matched their sums and the frozen check passed on every pin.
SIGNOFF OPEN, 28 checks passed, with nothing open but three goals of
tb/pending: macro_power_mw 17.83 mW (goal 17.7, as in release 1.6),
power_mw 64.22 mW (goal 63.24) and its standard cells 46.39 mW (goal
45.55). Setup +20.3 ps met its goal of +15 ps; hold +1.6 ps.

The own target scripts on rp-08 (tg-r161-03 after rel-18's sign-off, and
tg-r161-02 in the working checkout on a layout with the same sums) passed
the clock, Vt, gating, reset, scan and ratio scripts, with idle 9.5% and
one beat in four 35.0% of 47.06 mW at full load, and the reach of the
spares. The standard-cell leakage at TT failed, 0.110 mW against 0.10 mW
(SLVT 0.088 mW against 0.057 mW in release 1.6), and make stopped there;
run on their own in the working checkout, the full-load cell power check
failed, 47.06 mW against 46.26 mW, and the floorplan check passed.

Against release 1.6 the full load's difference is at the flops: their
clock pins take 0.52 mW more and their data 0.53 mW more. rp-08 ends with
1,786 flops larger than x1 where release 1.6 has 759, and 801 of its flops
in SLVT against 667. The flop sizes grew at the setup repair on global
routes: 545 flops above x1 after the tree and 1,785 after routing, where
release 1.6 went from 836 to 754. That repair sizes every cell together
when ends miss its 10 ps margin (the router's own note says so), and
rp-08's global routes read +3.7 ps after it, where release 1.6's read
+11.9 ps. The recovery after routing left the flops at those sizes. A
trial that keeps the flops' sizes at that repair has not been run.

5. Probes
=========

Three probes ran scenarios beyond the bench's cases on the model, each
with 12 to 30 random acceptance orders, and ran the most telling ones on
the RTL of release 1.5.1 (BENCH PASS on every one of 16 cases over the
three probes). Their findings against form 4, with what they held:

* Bursts of lost pixel rows of one head, 1 to 12 rows, at the three leads:
  at most (B + 1)/2 rows zeroed after the burst, rounded down, then every
  row computed. Two heads give the same figures; eight heads in turn with
  bursts of 3 to 12 rows zero 6 to 14 rows and recover.
* Bursts of 1 to 12 lost calibration rows with 1 to 8 heads: (B - 1)/2
  rows zeroed after the B rows without records, rounded down, and every
  later row computed, at every lead with the project's pacing.
* Heads whose pixel rows stop while their calibration rows go on: the pixel
  row that reads each of their calibration rows is zeroed in every round (2
  heads with one stopped: every row of the other; 8 with 3 stopped: every
  row of the others). At the end of a run, three slots of stopped heads are
  left with no pixel row to release them.
* Frame restarts below row 1024: without losses nothing is zeroed; with a
  lost row at the restart 6 to 20 rows are zeroed and the rows recover,
  and a calibration source paced by the pixel rows can stop both streams.
* A corrupt tag (a one-beat pixel row of the same head 512 rows ahead) and
  a 600-beat calibration row without TLAST stop a source paced at the
  minimum lead, as in the frozen releases.

Form 3 had locked after three or more lost calibration rows, and form 2
had zeroed every row after three lost rows with four heads in turn (section
2).

6. Not run
==========

* No lockstep run compares release 1.5.1's or 1.6.1's RTL with release
  1.4.1's; the two row controllers' repairs are held to the model by the
  bench alone.
* The probes' locking scenarios have no expected output, so they were not
  run on the RTL, and the RTL ran them at steady pace and 625 ps only.
* The working checkout's sign-offs so141-02 and so161-02, on the rp-04
  layouts of releases 1.4.1 and 1.6.1, read the frozen errors case and
  failed the bench, gate simulation and mutants on it; their other checks
  up to that point passed, and they were stopped before DRC. so151-01 on rp-05 was stopped when rp-06 began.
