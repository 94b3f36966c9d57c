.. ============================================================================
.. gr-01.rst    speed grade trials gr-01 to gr-11
.. ============================================================================

==================================================
gr-01 to gr-11: the 1.6 GHz grade from placement
==================================================

1. What was run
===============

Each trial synthesized release 1.1's RTL (release 1.0's sources with
`eco/rtl.patch`) against `constraints/fayette_lin_1g6_func.sdc` with the
project's synthesis script, and placed it on release 1.0's floorplan with
`grade/flow`, at 4 threads a run (`make grade-place GRADE_BUILD=...`). The
endpoint histogram by path class comes from `make grade-classes`
(`scripts/slack_classes.tcl`), at SS with placement estimates and ideal
clocks. Most trials were taken on through the clock tree, and gr-06 and
gr-09 to the routed, repaired and filled layout.

A first attempt (not counted) placed release 1.0's RTL synthesized at
678 ps, because make's defaults still named release 1.0's design file and
constraints. Its -20.4 ps is not a figure of the grade (design review,
case 32). Since then every grade step goes through `grade/grade.mk`, which
sets the design file, the constraints, the flow folder and the build folder
together.

2. Release 1.1's layout at 625 ps
=================================

Release 1.1's routed layout (full-07), timed at 625 ps with its extracted
wires (run rel11-625), shows where the 53 ps fall before anything is
changed. The table below gives its endpoints within 60 ps of failing, by
class.

===========  =========  =====  ======  =======
Class        Endpoints  < 0    < -25   Worst
===========  =========  =====  ======  =======
lane         1,340      690    114     -38.2
port_in      365        62     11      -42.9
sheet        528        47     3       -28.6
cfg          256        29     1       -28.1
fifo         99         0      0       +7.4
SRAM paths   0          0      0       >+60
===========  =========  =====  ======  =======

3. Trials
=========

The table below gives each trial's change and result. Synthesis SLVT is the
share of synthesized instances, placed SLVT that of placed cells.

=======  ===============================  ========  ======  =========  ======  ========  ========
Run      Change                           Synth.    Synth.  Placed     Placed  Tree      Global
                                          cells     SLVT    WNS (<0)   SLVT    WNS       route WNS
=======  ===============================  ========  ======  =========  ======  ========  ========
gr-01    release 1.0's flow and           49,022    9.8%    -4.5 (2)   10.3%   -30.0     -22.8
         synthesis settings at 625 ps
gr-02    late derate 10% in synthesis     49,390    14.3%   +6.6       10.8%   -         -
gr-03    derate 8%, leaky twins priced    48,482    18.5%   +6.1       12.5%   -         -
         at 4% (the default)
gr-04    derate 15%                       49,925    18.6%   +6.9       10.1%   -         -
gr-05    derate 10%, maximum synthesis    49,333    14.2%   +11.1      11.9%   -         -
         effort
gr-06    gr-02's netlist; registers and   49,390    14.3%   +8.1       10.8%   +4.0      +3.4
         clock gates that end a failing
         path move to a faster Vt
gr-07    gr-05's netlist, as gr-06        49,333    14.2%   +1.3       11.4%   -31.4     -
gr-08    gr-06 with every pin as in       49,390    14.3%   -4.1 (13)  10.7%   -32.4     -
         release 1.0
gr-09    gr-08, the full-adder cell       53,566    11.1%   +9.7       8.6%    +6.3      +5.7
         barred in synthesis
gr-10    gr-09 at a 5% derate             52,376    10.1%   +9.4       9.4%    -27.3     -
gr-11    gr-10's netlist, placement       52,376    10.1%   +12.4      -       -24.3     -
         repair to a 15 ps margin
=======  ===============================  ========  ======  =========  ======  ========  ========

The endpoint histogram by class (endpoints below 0, -25 and -50 ps) is
given below for the stages that missed. At placement only gr-01 and gr-08
had endpoints below 0; every other trial's placement had none.

=======  ==========  ========  ========  ==========  =======  ========
Run      Stage       lane      port_in   sram_write  sheet    total
=======  ==========  ========  ========  ==========  =======  ========
gr-01    placement   2/0/0     0/0/0     0/0/0       0/0/0    2/0/0
gr-01    tree        53/0/0    22/2/0    0/0/0       0/0/0    75/2/0
gr-08    placement   13/0/0    0/0/0     0/0/0       0/0/0    13/0/0
gr-08    tree        91/5/0    30/0/0    2/0/0       1/0/0    124/5/0
gr-09    tree        0/0/0     0/0/0     0/0/0       0/0/0    0/0/0
gr-10    tree        97/1/0    28/2/0    0/0/0       0/0/0    125/3/0
=======  ==========  ========  ========  ==========  =======  ========

gr-06 went on to the routed layout: +6.5 ps after detailed routing, and
+10.4 ps of setup with +8.1 ps of hold after the eco stage, on the router's
extraction. Its final layout has 56,913 cells, 19.2% of them SLVT. A whole
sign-off run on it passed every check but four: the pins (276 moved, case
gr-08 below), power and IR drop (the workload's name lacked the bench's
period argument) and the record, which had no rows for the grade yet. gr-09
reached +9.9 ps after detailed routing and +12.8 ps of setup with +8.1 ps of
hold after the eco stage.

4. Causes and fixes
===================

gr-01. At placement only two lane endpoints missed, by 4.5 ps, at S3's trim
product (`s2_trim` to `s3_trim_upper`). After the tree the worst path ran
from `cal_tvalid` to the enable of a row-parameter clock gate
(`u_row_control.g_set[0].u_clock_gate`) at -30.0 ps. The gate is clocked
166 ps before the registers behind it, and the input delay counts from their
mean arrival, which leaves 98 ps for the input buffer, three gates and the
ICGx1 (RVT) setup of 71.5 ps. The same gate in SLVT has a setup of about
41 ps (+3.1 ps on that path in a copy of gr-01's tree). Repair sizes the
cells on a path but never its end cell, so the flow now moves a register
or gate that ends a path within the margin to the faster twin of the same
drive, one Vt step a pass, two passes at placement and two after the tree
(gr-06).

gr-02 to gr-05. A larger late derate in synthesis gave 6 to 11 ps more at
placement than gr-01, at 10.1 to 11.9% SLVT placed. Pricing the leaky twins
at the default instead of 10% (gr-03) gave no more slack for 1.7 points more
SLVT. 15% (gr-04) missed its own estimate by 34 ps, and maximum effort
(gr-05) took several times as long. 10% at high effort was kept.

gr-06 and gr-07. The end swap moved 477 and 217 ends after gr-06's tree and
closed the gate enables. gr-07 then missed by 31.4 ps after the tree on a
lane S5 path (`s4_gain` to `s5_product_upper`) whose launch clock came
44.6 ps after its capture clock. The tree's skew, not the netlist, decided
between gr-06 and gr-07, and gr-06's netlist was kept.

gr-08. Sign-off's frozen check on gr-06 found 276 signal pins moved and 251
out of order, because the floorplan let the pin placer choose tracks by the
new netlist. The grade's floorplan now gives every signal pin the shape of
release 1.0's final layout (grade/slot_pins.tcl, written from that DEF by
grade/slot_pins.py), and the frozen check on pins, pin order, ports and
outline passed on gr-08's placement. With release 1.0's pins the same netlist
missed by 32.4 ps after the tree, on a lane S5 path (`s4_gain` to
`s5_product_lower`) of 530 ps of logic, five of its cells the kit's only
full adder (FAx1, 30 to 80 ps each at SS), which repair cannot size.

gr-09 to gr-11. With FAx1 barred, synthesis built the adders of XOR, MAJ
and AOI gates: 4,200 cells and 430 um2 more, 3 points less SLVT, and the
tree stage closed at +6.3 ps. At a 5% derate the same bar missed by 27.3 ps
after the tree (gr-10), and a 15 ps setup margin at placement gave that
netlist 12.4 ps at placement but none of it after the tree (gr-11). The
losses after the tree come from skew on lane paths and from input paths into
clock gates, which ideal clocks at placement do not show, so margin at
placement does not buy them back. gr-09's settings (10% derate, FAx1 barred)
were kept.

5. Sign-off of the chosen settings
==================================

gr-09's settings were built in the working checkout (commit f68fdbf) with 8
threads, which gave gr-09's layout again, and a whole sign-off run on it
passed every check but two. The record had no rows for the grade yet, and
the static drop on VDD was 3.10% (21.7 mV) against 3%, in the top rows
beside the SRAMs (x = 150 to 170 um, y = 67 um), about 6 um above the last
M8 pair. Release 1.1 had 16.5 mV at the same place, and the grade draws 12%
more power. The M8 pairs were set every 5.4 um with the last pair over the
top rows, and the M6 pairs, which the denser M8 pairs would have crossed at
their stacks, were taken out (commit 99b251f). Sign-off's ir check is the
measure of that grid: 1.84% on VDD in full-09. A drop estimate outside the
project steered the choice; its figures are not part of this record,
because its script was never committed.

The table below gives that layout's stages, on the router's estimates and
extraction.

=============  ==========  =========
Stage          Setup WNS   Hold WNS
=============  ==========  =========
placement      +9.3 ps     +0.1 ps
clock tree     -22.5 ps    +3.2 ps
routed         +13.4 ps    +0.5 ps
eco and final  +13.3 ps    +8.1 ps
=============  ==========  =========

The miss after the tree was closed by the repair on global routes. Sign-off
on that layout in the working checkout (run so-1g6) passed every check but
the record, which had no rows yet, and the record run full-09 then gave the
same layout and figures from a clean clone: setup
+18.3 ps, hold +3.2 ps (shift mode, FF), drop 1.84% (12.9 mV), 81.8 mW,
60,959 placed cells, 12.9% SLVT. The project's own target scripts passed on
it, with idle at 13.2% and one beat in four at 36.4% of full-load
cell power.

6. Not checked
==============

The placement WNS of one netlist moved by up to 10 ps between trials that
differed only in the end swap (gr-05, gr-07), and after the tree trials
with like settings ended 35 ps apart (gr-06, gr-08), so one trial a setting
does not show how often a setting closes. Only gr-09's settings were taken
to sign-off. gr-02 to gr-05 were judged at placement
only. The RTL was not changed, because the placed and routed reports showed
no path that the implementation could not close.
