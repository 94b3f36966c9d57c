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

5. Releases 1.6.1 and 1.4.1: the paths that sign-off reads worst
=================================================================

The change's repair of release 1.6.1 ended pix_tvalid's paths into the
lanes' ready copies at +16.25 ps by the flow, where they had more than
+17.3 ps, and sign-off read them at +14.4 ps (lane 1), against +20.2 ps
for rp-11. Three ways, each judged by the flow's worst slack, did not
raise that figure: the change's repair with 96 release cells freed over
three rounds, the tune stage's routed repair at 17 ps (+16.66 ps), and
SLVT twins for the cells on input port paths below 23 ps (75 cells, +16.60
ps). The flow's worst path is lane 0's, whose 14 cells are SLVT already
and whose new logic ends in an AO22 of 38 ps; sign-off's is lane 1's.

A fourth way was judged by sign-off's own paths. The flow reads lane 1's
ready copy at +19.22 ps and sign-off at +14.4 ps: the same cells, with
4.3 ps more of data delay on sign-off's extraction, spread over the path's
eleven stages, and 0.9 ps more of capture latency. The path runs through
an RVT AND2x2 (g_lane[1].u_lane._4567_, 51.7 ps at SS) and an LVT
inverter behind the input buffer. The tune stage now gives the logic
cells on pix_tvalid's paths below 20 ps by the flow their SLVT twin (11
cells), and takes SLVT cells to LVT only where they keep 20 ps, 3 ps
above the routed repair's margin, in steps of 60 to 8 ps (1,075 cells,
against 89 before), for the standard-cell leakage, which rp-11 had left
at 0.107 mW against 0.10. Sign-off's slack check on that layout (so161-07)
read +16.01 ps, lane 0's ready copy now worst, and hold +1.83 ps; the same
SLVT twins with the recovery as before (so161-06) read +15.95 ps. The
own power classes on the tuned layout with rel-22's activity, whose nets
the threshold swaps leave as they are, read 0.0947 mW of standard-cell
leakage (0.0700 mW in SLVT cells) and 45.76 mW at full load, against
0.1071 and 45.83 mW.

Release 1.4.1's tune stage gives the logic on paths below 12 ps by the
flow its SLVT twin (10 cells, lanes 4 and 5). The flow reads them at
+11.07 and +11.41 ps and sign-off at +16.5 and +14.55 ps; lane 4's worst
path ended in an RVT XNOR2x2 of 54 ps behind three LVT gates. Sign-off's
slack check (so141-06) read +16.70 ps against +14.55 ps, hold +4.16 ps
as before, and the own power classes on rel-22's activity 82.263 mW in
all against 82.262 mW. The make rules rebuilt both tuned layouts in the
release folders equal, byte for byte, to the trials, and release 1.5.1's
equal to its sums.

6. Sign-off
===========

Release run rel-23 (a fresh clone of 77c5238) rebuilt every layout against
its sums and signed off the changed and tuned layouts; the own target
scripts followed (tg-r141-06, tg-r151-04, tg-r161-07). Release 1.5.1's
layout is the one that rel-22 signed off (a fresh clone of 47612c5, moved
on to 0239669), and gave the same figures. Sign-off at SS and FF, in ps
and mW, with the layouts before the change (rel-20, rel-21):

======================  ==================  ==================  ==================
Figure                  1.4.1               1.5.1               1.6.1
======================  ==================  ==================  ==================
Verdict                 PASS (29)           OPEN (28), power    OPEN (28), macro
                                            goals               power
Setup / hold            +16.70 / +4.16      +16.4 / +2.2        +16.0 / +1.8
  before                +14.57 / +4.16      +14.1 / +2.1        +20.2 / +1.7
power_mw / std. cells   81.46 / 46.09       81.05 / 45.67       62.88 / 45.06
  before                81.51 / 46.14       81.21 / 45.83       62.95 / 45.13
Full load (own, TT)     46.87               46.38               45.76
  before                46.92               46.53               45.83
Quarter / idle          37.2% / 14.1%       35.5% / 9.8%        35.5% / 9.8%
  before                37.2% / 14.2%       35.4% / 9.8%        35.4% / 9.8%
Leakage at TT (own)     -                   0.090               0.095
  before                -                   0.128               0.107
======================  ==================  ==================  ==================

The verdicts and open goals of rel-23, as sign-off printed them (the
reasons of the open goals cut short)::

  SIGNOFF PASS fayette_lin_141: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  OPEN  goals        4 of 6 items passed, 0 s
          fail power_mw: 81.048 (at most 77.8) [open: ...]
          fail standard_cell_power_mw: 45.672 (at most 42.5) [open: ...]
  SIGNOFF OPEN fayette_lin_151 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
  OPEN  goals        7 of 8 items passed, 0 s
          fail macro_power_mw: 17.821 (at most 17.7) [open: ...]
  SIGNOFF OPEN fayette_lin_161 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

and of its target scripts for release 1.6.1::

  pass standard-cell leakage at TT 0.0947 mW (goal 0.10 mW; R 0.0068, L 0.0178, SL 0.0700), SRAMs 0.7734 mW apart
  pass standard-cell power at full load, TT 45.762 mW (goal 46.26 mW), SRAMs 17.837 mW apart
  check-targets-r161: every script passed

rel-22 signed off releases 1.4.1's and 1.6.1's changed layouts before the
tune stages of section 5: 1.4.1 SIGNOFF PASS at +14.55 / +4.16 ps, 81.4634
mW and 46.872 mW at full load (rel-23: 81.4646 and 46.873 mW), 1.6.1
SIGNOFF OPEN on macro power and setup at +14.4 / +1.8 ps, 62.96 mW, and by
the own scripts 0.107 mW of leakage, 45.83 mW at full load and one beat in
four at 16.29 mW (rel-23: 16.25 mW). Its first make built releases
1.5.1's and 1.6.1's changed layouts in two sub-makes at once (synthesis
beside the final layout), and one plan read a netlist being written;
0239669 builds each folder in one sub-make. In the working checkout,
so141-05, so151-05 and so161-05 signed off the layouts before the tune
stages were final and gave the same timing for releases 1.5.1 and 1.6.1.
The release run ended with make's exit status 2, from release 1.5.1's
full-load cell power script alone.

7. Not checked
==============

The model was not changed: it drops a row behind at the first beat, one
beat or more, and the bench's lost-row cases come from it. No lockstep
compares the changed layouts' netlists with the RTL in simulation; the
equivalence checks (the project's own and sign-off's) prove them. The
SAT miters of the plan cover the cones through the row controller only;
other pins are compared on 20,480 random vectors, and the equivalence
check of the final netlist decides.
