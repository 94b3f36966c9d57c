.. ============================================================================
.. rp-13.rst    releases 1.4.1, 1.5.1 and 1.6.1: one-beat rows dropped
.. ============================================================================

==================================================================
Run rp-13: the drop of one-beat rows put into the routed layouts
==================================================================

1. Cause
========

The row controller of rp-09, rp-10 and rp-11 dropped a calibration row
whose row is behind only while its slot was filling. The place of a row
of another head behind that head's last pixel row is registered from the
slot's tag and is known from the second edge after the row's first beat,
when a row of one beat is already full, so such a row was kept. The next
pixel row in step read it and was zeroed, although its own calibration row
came in time. The bench's new test `one_beat_rows` plays that input
(calibration row 0x059d and its pixel row, calibration row 0x0861, pixel
row 0x3fa9 of head 7 on it, a one-beat row 0x059c two edges after that
row's end, pixel row 0x0861, then row 0x2e0d on both streams at once), the
same after an out-of-step row of 4 beats with a one-beat row three rows
behind and the next pixel row 29 edges later, a one-beat row during the
out-of-step row, and a one-beat row of the out-of-step row's own head. On
the RTL of rp-09 to rp-11 it fails by a result::

  repair-drop-before-r141: one_beat_rows caught, BENCH FAIL result 768:
    got tlast 0 tuser 2e0d tdata 00000000000000000000000000000000, ...

The drop term now also takes a full slot that was taken two edges before
(`slot_full & request_slot[1]`) and clears its full state, so a dropped
row of one beat empties at once (repair/rtl_one_beat.patch, both row
controllers). The test passes on all three releases, and the two
one-beat rows that the old term already dropped (during the row, and of
the row's own head) give the same results on both.

2. The drop term read before it was written
===========================================

In the row controller's slot-state block the term `live_after` read
`slot_drop` one line before the block assigned it. The simulator takes
the value of the previous evaluation there and synthesis the new one, so
on the edge where a newly taken calibration row was first dropped the
simulation counted it as a later live row and stepped over the read
slot, which the netlists never do. Synthesis warned of the read on all
three releases. The bench's eight-head bursts therefore read 4, 7 and 8
zeroed rows where the layouts give 5, 9 and 13; a replay of the
eight-head arrangement (every head at row 2045 first, the burst starting
at head 0's row 2047) on a netlist of the row controller, and on the RTL
with the assignment moved above its use, read 5, 9 and 13 at leads of 256
to 512 cycles, with the paced source, and with the burst after one row of
each head, and the one-head bursts the same figures as before. The
patch moves the assignment first. Synthesis of the mended RTL gives the
same netlist with the line in either place (sha256 3a840efb... for release
1.4.1), so no layout depends on the order. The bench's bounds for the
eight-head bursts are now 5, 9 and 13, and the RTL without the step still
exceeds them (7, 13 and 21).

3. Change of the routed layouts
===============================

Each release's RTL with the drop is synthesized with its layout's
settings, and eco/cone_copy.py compares that netlist with the final
netlist of rp-09, rp-10 or rp-11. Random simulation alone missed 15
changed pins of release 1.4.1 (the lanes' ready copies, pix_tready,
read_slot and slot_marked), which the equivalence check then refused, so
every compare point whose cone holds a row controller cell is also proved
by a SAT miter (`--prove`). repair/eco.tcl copies the changed cones into
the routed database, places the new cells with the release's cells held,
routes the changed nets and repairs to the release's own slack less 0.5
ps; where buffers alone miss that aim, the release's cells on the failing
paths are freed for sizing and their end registers take a faster twin.
The equivalence check proves each final netlist equal to its RTL.

=============================  ==============  ==============  ==============
Figure                         1.4.1           1.5.1           1.6.1
=============================  ==============  ==============  ==============
Changed compare points         25              27              27
Cells added / removed          261 / 98        190 / 99        183 / 97
Release cells freed            0               47              96
Router violations              0               0               0
Flow setup / hold before (ps)  +11.08 / +8.06  +13.27 / +3.15  +17.28 / +3.14
After the change (ps)          +11.07 / +8.06  +13.31 / +3.16  +16.64 / +2.75
=============================  ==============  ==============  ==============

The stages run in the release's folder (`make r141e-views` and so on), from
the layout that make rebuilds and checks against its sums.

4. Release 1.5.1: setup and leakage
===================================

rp-10 read +14.1 ps at sign-off on out_tready into the output FIFO's clock
gates and 0.128 mW of standard-cell leakage at TT, 0.105 mW of it in SLVT
cells, where release 1.5 reads +19.0 ps and 0.080 mW. The ENA paths leave
one input buffer by the south edge, pass a gate or two beside it and a
buffer that drives about 45 um of wire to the gate; the gates hang on tree
leaves 150 to 185 ps after the source, and the port budget counts from the
mean arrival of the port registers, about 300 ps. The scan enable tree,
RVT in release 1.5, had come out SLVT (696 of its 715 cells, 0.026 mW).

Four attempts on the setup before the one kept, judged by the flow's final
timing at SS (entry 3 is the worst gate):

====================================================  ==============================
Attempt                                               Result
====================================================  ==============================
New layout of the mended RTL from release 1.5's       stopped at global route,
registers, as rp-10                                   -28.6 ps on scan_out[6]
Routed repair held to the port paths' cells, margin   +13.27 to +13.34 ps
18 ps, also at a higher area price
A clock buffer ahead of each FIFO gate                entry 3 +10.79 ps: the gated
                                                      flops are port registers, so
                                                      the port budget moved with
                                                      them
Midpoint buffers on the 45 um wires                   entries 3, 16, 23 below -6 ps
Clone of the AOI feeding entries 1, 15, 18 and 19,    entry 3 +28.6 ps, worst gate
entry 3's AOI on the input buffer, two loads with     entry 16 +14.0 ps before the
over 30 ps behind the buffer it left (kept)           routed repair
====================================================  ==============================

repair/tune.tcl makes the kept edits (repair/tune_1.5.1.tcl), runs the
routed repair at the release's margins, sets the scan enable tree to RVT
where the edges at its loads stay within 250 ps (8 cells went back, for
sign-off's 320 ps bound, which an all-RVT trial exceeded on 61 pins at 360
ps), and gives 1,398 SLVT cells, flops included, LVT where their setup
slack exceeds 17 ps by a step of 60 to 8 ps, taking back 595 that fell
below it or lost hold. The flow reads +15.78 / +3.59 ps after it.

5. Release 1.6.1
================

The change's repair of release 1.6.1 ended pix_tvalid's paths into the
lanes' ready copies at +16.25 ps by the flow, where they had more than
+17.3 ps, and sign-off read them at +14.4 ps (lane 1), against +20.2 ps
for rp-11. Three ways did not raise them: the change's repair with 96
release cells freed over three rounds, the tune stage's routed repair at
17 ps (+16.66 ps), and SLVT twins for the cells on input port paths below
23 ps (75 cells, +16.60 ps): the path's 14 cells were SLVT already, the
new logic ends in an AO22 of 38 ps, and the lane's register is clocked 44
ps before the mean. The tune stage of release 1.6.1 keeps the routed
repair, which takes the scan hold to 3.5 ps, and gives 89 SLVT cells with
over 57 ps of slack LVT (repair/tune_1.6.1.tcl).

6. Sign-off
===========

Release run rel-22 (a fresh clone of 47612c5, moved on to 0239669 for
releases 1.5.1 and 1.6.1) rebuilt every layout against its sums and signed
off the changed layouts; the own target scripts followed (tg-r141-05,
tg-r151-03, tg-r161-06). Sign-off at SS and FF, in ps and mW, with the
layouts before the change (rel-20, rel-21):

======================  ==================  ==================  ==================
Figure                  1.4.1               1.5.1               1.6.1
======================  ==================  ==================  ==================
Verdict                 PASS (29)           OPEN (28), power    OPEN (28), macro
                                            goals               power and setup
Setup / hold            +14.55 / +4.16      +16.4 / +2.2        +14.4 / +1.8
  before                +14.57 / +4.16      +14.1 / +2.1        +20.2 / +1.7
power_mw / std. cells   81.46 / 46.09       81.05 / 45.67       62.96 / 45.14
  before                81.51 / 46.14       81.21 / 45.83       62.95 / 45.13
Full load (own, TT)     46.87               46.38               45.83
  before                46.92               46.53               45.83
Quarter / idle          37.2% / 14.1%       35.5% / 9.8%        35.5% / 9.8%
  before                37.2% / 14.2%       35.4% / 9.8%        35.4% / 9.8%
Leakage at TT (own)     -                   0.090               0.107
  before                -                   0.128               0.107
======================  ==================  ==================  ==================

rel-22's first make built releases 1.5.1's and 1.6.1's changed layouts in
two sub-makes at once (synthesis beside the final layout), and one plan
read a netlist being written; 0239669 builds each folder in one sub-make,
and the rebuilt layouts matched their sums. In the working checkout,
so141-05, so151-05 and so161-05 signed off the layouts before the tune
stages were final and gave the same timing for releases 1.5.1 and 1.6.1.

7. Not checked
==============

The model was not changed: it drops a row behind at the first beat, one
beat or more, and the bench's lost-row cases come from it. No lockstep
compares the changed layouts' netlists with the RTL in simulation; the
equivalence checks (the project's own and sign-off's) prove them. The
SAT miters of the plan cover the cones through the row controller only;
other pins are compared on 20,480 random vectors, and the equivalence
check of the final netlist decides.
