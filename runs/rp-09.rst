.. ============================================================================
.. rp-09.rst    releases 1.4.1, 1.5.1 and 1.6.1: rows after a burst of lost rows
.. ============================================================================

=====================================================================
Runs rp-09 to rp-12: the rows after a burst of lost pixel rows
=====================================================================

1. Cause
========

The row controller of record layouts rp-04, rp-07 and rp-08 (run record
rp-01) dropped a calibration row whose pixel row had passed only when it
landed in another slot than the read slot. After a burst of lost pixel
rows the late calibration rows of the lost rows start one by one as pixel
rows end, so each that starts while the read slot is empty lands in it,
and a calibration row whose first beat comes at its own pixel row's last
beat takes no part in that row's release and lands there too. The next
pixel row reads it and is zeroed. The bench's new test `lost_bursts`
plays the block specification's case (head 3, rows r to r+19 back to back
from row 2040, r+6 to r+9 lost, calibration at the minimum lead) on that
row controller and reads three rows zeroed after the burst, where half
the burst, rounded up, is two::

  repair-bursts-unmended-r141: lost_bursts caught, BENCH FAIL burst
    head3_b4_min_case: 3 rows zeroed after 4 lost pixel rows, more than 2

With its bounds lifted (a copy of the bench in the working checkout), the
same test read B - 1 rows zeroed after bursts of B = 2 to 7 rows at fixed
leads of 258, 400 and 512 cycles and B rows with the paced source, and 1
after a burst of one; its block for a burst of 8 was too short for that
row controller. `lost_bursts_heads` reads 7, 13 and 21 rows zeroed after
bursts of 3, 4 and 12 over eight heads in turn on it. `make repair-bursts-unmended` takes
each repaired row controller back to that rule (repair/unmended.patch,
repair/unmended_power.patch) and runs both tests, which must fail on their
bound.

2. Rule
=======

Three forms of the step over a passed read slot were tried on release
1.4.1's and 1.5.1's RTL against the bench and against a probe of frame
restarts: rows 100 to 105 of head 3 with row 104 lost, so that row 105 is
out of step, then rows that go back 1, 2, 3, 5, 8 or 12 rows, with
calibration at the minimum lead and with a source that sends each
calibration row once the pixel row before it, or a later one, has started
(the probe was a bench task run from the working checkout and is not in
the tree).

=====  ==========================================  ============================  =====================================
Form   Step                                        Bursts, one head / 8 heads    Probe of restarts
=====  ==========================================  ============================  =====================================
S      a passed row in the read slot is dropped    1 for every burst of 1 to     paced source: both streams stopped
       as it fills, as in the other slots          8 / 4, 7, 8                   at every depth; minimum lead: 3 to
                                                                                 14 rows zeroed, stopped at 12
4      as 3, and a step also when the three        1 for every burst / 4, 7, 8   paced source: 1 row zeroed; minimum
       slots are taken by the passed row and                                     lead: 3 to 14, stopped at 12; the
       two dropped rows                                                          errors run stopped in its first
                                                                                 lost-row case with pixel beats left
3      the read slot's passed row is released      1 to 4, within half the       paced source: 1 row zeroed at every
       once a later row that is not dropped is     burst rounded up / 4, 7, 8    depth; minimum lead: 3 to 6 rows
       taken; until then the pixel row waits                                     zeroed; no stop
       while a later row fills, then reads it
=====  ==========================================  ============================  =====================================

The eight-head figures above (4, 7 and 8) are the simulator's reading of
an RTL that read the drop term before writing it; the netlists give 5, 9
and 13 (run record rp-13, section 2).

Form 3 is the rule of the block specification, section 5.3. Forms S and 4
leave the pixel row waiting for a calibration row that a source paced by
the pixel rows sends only once that pixel row has started; the row
controller of rp-04 to rp-08 zeroed 1 row with the paced source and 2 to 4
at the minimum lead in the same probe, without a stop. Form 3 zeroes, for
bursts of 1 to 8 rows of one head, 1, 1, 1, 1, 2, 2, 3 and 3 rows with
calibration at fixed leads of 258, 400 and 512 cycles, and 1, 1, 1, 2, 2,
3, 3 and 4 with the paced source (bench test lost_bursts on all three
releases); a row is read in the read slot where the calibration stream
leaves a gap after it, or where it and two dropped rows take all three
slots. The model follows form 3, and its lost-row cases zero 1 row after
bursts of 2 and 3 lost rows and 2 after the burst of six, at the three
leads.

While forming the step, two defects of the RTL showed in the bench and
were mended with it: the SRAM read of the new read slot was not issued
after a step between rows, so the next row took the old slot's records
(a data mismatch in the lost-row cases), and release 1.5's map buffer
select, which loads only when the registered release outcome is marked
out of date, did not follow a step (its assertion stopped the runs). A
dropped calibration row of one beat now empties at its end like a longer
one.

A probe of section 6.1 on the new RTL of releases 1.4.1 and 1.5.1, with
a full calibration row of head 1 in the read slot, a pixel row of 2 to 9
or 256 beats of head 7 on it, and the next pixel row offered at once,
gave the first beat at the edge after the later of L and f+3 except after
a row of 4 beats (one cycle late), and up to one cycle late after rows of
3, 5, 8, 9 and 256 beats and two after a row of 4 when a calibration row
of another head starts 5 to 0 edges before L. Section 6.1 states the two
cycles.

3. Layouts
==========

Each repaired release was laid out again with its release's settings in a
folder of its own (`make r141-views` and so on, five threads each, side by
side), from its frozen release's registers for releases 1.5.1 and 1.6.1
and with release 1.6's pins for release 1.6.1, as in rp-01. Release
1.4.1's first layout, rp-09, placed from scratch as rp-04 was, ended at
+11.1 / +8.1 ps but read -1.73 ps at placement, where CI holds the main
line's layout to zero (ci-27): the placement repair could not close lane
7's gain path (s3_trim_lower to s4_gain, 13 levels of majority gates).
Two trials in a folder of their own changed one setting each: a setup
margin of 5 ps at placement read -1.44 ps, and four rounds of end swaps
to a faster Vt read -1.73 ps. Placed from release 1.3's registers, whose
layout release 1.4 keeps, as releases 1.5.1 and 1.6.1 are placed from
their frozen releases', the same netlist read +11.0 ps at placement
(rp-12), but its own target scripts read idle 16.3% of 49.01 mW at full
load against the requirements' 15% (tg-r141-02): its tree clocks 4.50 mW
at idle, where rp-09's clocks 3.29 mW, and rp-09 reads idle 14.2%, one
beat in four 37.2% and 46.92 mW at full load, every script passing
(tg-r141-03). rp-09 is therefore release 1.4.1's record layout, and its
placement miss stands in tb/pending (`place_setup_slack`), which the
slack check prints as open. The flow's worst setup at SS and hold at FF by
stage, in ps:

====================  ==============  ==============  ==============  ==============
Stage                 1.4.1 (rp-09)   1.4.1 (rp-12)   1.5.1 (rp-10)   1.6.1 (rp-11)
====================  ==============  ==============  ==============  ==============
Placement             -1.7 / 0.2      +11.0 / 0.2     -10.7 / 0.0     -2.0 / 0.2
Tree                  -22.2 / 3.3     -30.2 / 3.2     -280.0 / 2.9    +0.6 / 3.3
Global route          +4.9 / 2.2      +0.5 / 2.3      +1.0 / 2.3      +2.0 / 2.3
Detailed route        +5.8 / 0.2      +2.2 / 0.9      +9.7 / -2.8     +5.1 / -0.9
Routed repair         +11.1 / 8.1     +10.8 / 8.1     +14.8 / 3.1     +18.5 / 3.0
Recovery              -               -               +14.0 / 3.2     +17.3 / 3.1
Final                 +11.1 / 8.1     +10.8 / 8.1     +13.3 / 3.2     +17.3 / 3.1
====================  ==============  ==============  ==============  ==============

Global routing left overflow on 6, 5, 6 and 33 gcell edges, none short of
tracks, and detailed routing and the recoveries' routing left no
violation. The placement stage of releases 1.5.1 and 1.6.1 is not held to
zero; they are placed in CI for the early checks and the floorplan check. The tree stage's setup figures are before the routed repair, as
in rp-01 (release 1.5's tree stage reads its gated branches before they
are balanced). The netlists start at 64.7%, 64.9% and 63.6% (cells as scan
twins and SRAMs over the core), against 64.3%, 64.8% and 63.6% for rp-04,
rp-07 and rp-08; the floorplan checks, which count the tap cells and hold
each start to its release's figure within 1.5 points, read 65.1%, 65.3%
and 64.0% and passed. The pictures doc/images/fayette_lin_141.png, _151.png
and _161.png are drawn from rp-09, rp-10 and rp-11 (`make repair-docs`).

The record layouts' sums, rp-09, rp-10 and rp-11, are in
repair/release-1.4.1.sha256, -1.5.1.sha256 and -1.6.1.sha256. The record layouts of the rule before this step, rp-04,
rp-07 and rp-08, are rebuilt by commit 704e173.

4. Sign-off
===========

Release run rel-20 (a fresh clone of 86a7288, empty build folder: `make
ci-sources`, `make -j3 base-final power-final m128-final`, `make -j3
signoff-1.4.1 signoff-1.5.1 signoff-1.6.1 SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=5`) rebuilt every layout equal to its sums and passed every
frozen check. Its sign-off of release 1.4.1 on rp-12 was stopped when
rp-12 was set aside (section 3). Release run rel-21 (a fresh clone of
7e703e5: `make ci-sources`, `make base-final`, `make signoff-1.4.1
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5`) signed off rp-09. The verdicts,
with the own target scripts that make ran after each, every one of them:

* 1.4.1 (rp-09, rel-21): SIGNOFF PASS, 29 checks passed; setup +14.6 ps
  at SS, hold +4.2 ps at FF, power_mw 81.51 mW (46.14 mW in standard
  cells). Target scripts (tg-r141-04) all passed: idle 14.2% and one beat
  in four 37.2% of 46.92 mW at full load, the reach of the spares and the
  floorplan check.
* 1.5.1 (rp-10, rel-20): SIGNOFF FAIL, 28 checks passed, goals 3 of 6:
  power_mw 81.21 mW (goal 77.8) and its standard cells 45.83 mW (goal
  42.5), open since release 1.5, and setup +14.1 ps against the goal of
  +15 ps, on out_tready into the output FIFO's clock gates at SS; hold
  +2.1 ps. Target scripts (tg-r151-02): idle 9.8% and one beat in four
  35.4% passed; full-load cell power 46.53 mW against 46.26 mW and the
  standard-cell leakage at TT, 0.128 mW against 0.10 mW (0.105 mW in SLVT
  cells), failed; reach and floorplan check passed.
* 1.6.1 (rp-11, rel-20): SIGNOFF FAIL, 28 checks passed: macro_power_mw
  17.82 mW against 17.7 mW, as in release 1.6, and the rows of tb/pending
  for power_mw and its standard cells had nothing under them: 62.95 mW
  (goal 63.24) and 45.13 mW (goal 45.55). Setup +20.2 ps, hold +1.7 ps.
  Target scripts (tg-r161-05): idle 9.8%, one beat in four 35.4% and
  full-load cell power 45.83 mW against 46.26 mW passed; the standard-cell
  leakage, 0.107 mW against 0.10 mW, failed.

With tb/pending listing the goals that each misses (release 1.5.1's setup
goal added, release 1.6.1's two met goals taken out), sign-off of the same
layouts in rel-20's clone, without `--record`, gave SIGNOFF OPEN with 29 checks passed (so151-04) and
SIGNOFF OPEN with 29 checks passed (so161-04), their record checks among them.

Release 1.6.1's standard cells read 1.26 mW less than on rp-08 (46.39
mW). Its flops above the smallest size are 1,839 against rp-08's 1,786,
so the drop does not come from fewer upsized flops; its cause was not
traced.

5. Checks of CI on the new RTL
==============================

CI on a fresh clone of 40acf8f (ci-27) failed on two counts, both mended
in 86a7288 and 7e703e5: sign-off's bench check stopped on the burst
tests' lines, which began with FIGURE but did not have a name and one
number, and the main line's placement read -1.73 ps (section 3), now
listed as open. Its mutant check passed
with three survivors: the ready copy of lane pair 2 held high, known
since release 1.1; the read slot's release at a row end (hit_read) stuck
at 0, which the step between rows covered whenever a later calibration
row had come, and which the new block of `lost_bursts` with one lost pixel
row, the next two calibration rows lost and calibration 300 cycles late
catches (3 rows zeroed against a bound of 2, seen on the RTL with the
term tied to 0); and the slot_marked flag of slot 0 stuck at 0. That flag
makes a slot released or dropped while it fills empty at its end; the
drop term, which holds while the rows are out of step, does the same, and
no pixel row in step can start while such a slot fills, since calibration
rows fill in row order. The bench's burst, lost-row, errors and short-row
runs (7 of its 17) pass on release 1.4.1's RTL with the flag tied to 0,
so no test tells the mutant apart, and it stays a listed survivor.

6. Not run
==========

* The restart probe and the probe of section 6.1 are not in the tree;
  their findings are above and in the block specification, sections 5.3
  and 6.1.
* No lockstep run compares release 1.5.1's or 1.6.1's RTL with release
  1.4.1's; the bench holds each to the model.
* A calibration row of one beat of another head than the last pixel row's,
  arriving while the rows are out of step behind that head's last pixel
  row, is complete before the row controller knows its place behind that
  row, so the RTL keeps it where the model drops it. No bench case holds
  such a row; it was found by reading the RTL.
