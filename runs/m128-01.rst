.. ============================================================================
.. m128-01.rst    release 1.6 trials: outline, read nets and margins
.. ============================================================================

================================================================
Runs m128-01 to m128-04: release 1.6, the 256x128 derivative
================================================================

1. Runs
=======

Each trial is the one flow with release 1.6's settings at eight threads,
from the floorplan of the frozen outline (die 244.026 x 120.960 um) to the
final layout and views, in a folder of its own (`make m128-final m128-views
M128_BUILD=...`). tg-m128-NN is `make check-targets-m128` on trial NN and
so-m128-NN is `signoff run signoff/fayette_lin_m128.toml -D layout=...` on
it, without --record. The trials differ only in the buffers at the macros'
read pins.

=======  ===============================================================  ==================
Run      Change                                                           Folder
=======  ===============================================================  ==================
m128-01  the plan's floorplan, no read buffers                            build/m128
m128-02  a BUFx2 at each of the 768 read pins                             build/m128_b
m128-03  a BUFx2 at each read pin whose loads lie beyond 6 um (525)       build/m128_c
m128-04  m128-03 with HB1xp67, the kit's lowest-energy buffer             build/m128_d
=======  ===============================================================  ==================

The first placement put the register file in the centre gap, not at the
west end as the plan expected, and the reach check of the cfg_clk spares
failed there (93.8 um against 40 um). The cfg clusters were moved west of
x = 150 um and the trial was placed again (commit 0794515); the reach then
passed on the placed layout. m128-01's figures below are from that
placement on.

2. Layout
=========

The flow's worst setup at SS and hold at FF by stage are below, in ps
(placement parasitics up to the tree, global routes, then extraction).
Release 1.5's pw-11 is given for the stages it shares.

====================  ============  ============  ============  ============  ============
Stage                 pw-11         m128-01       m128-02       m128-03       m128-04
====================  ============  ============  ============  ============  ============
Placement             -12.2 / 0.1   +15.7 / 0.0   +19.9 / 0.0   +16.4 / 0.0   +16.7 / 0.0
Tree                  \-            +1.3 / 3.2    +0.7 / 2.5    +2.8 / 3.3    +1.0 / 3.1
Global route          +9.2 / 2.3    +11.9 / 2.3   +5.7 / 2.3    +11.4 / 2.3   +11.9 / 2.3
Detailed route        +11.0 / 1.6   +6.4 / -1.3   +6.8 / -0.3   +16.4 / -0.6  +13.5 / -1.0
Routed repair         +18.6 / 3.2   +18.3 / 3.1   +20.8 / 3.1   +15.6 / 3.1   +18.5 / 3.1
Recovery              +17.4 / 3.1   +17.4 / 3.0   +17.5 / 3.1   +15.0 / 3.1   +17.5 / 3.1
Final                 \-            +17.3 / 3.1   +17.2 / 3.2   +13.8 / 3.1   +17.4 / 3.1
====================  ============  ============  ============  ============  ============

Global routing had no overflow in any trial. Its tightest spot is the top
of channel 0 or of the centre gap, where the macros' address, write enable
and clock pins meet the port buffers of the pins over the macros (102%,
100%, 96% and 99% of what detailed routing can fill, on under 0.1% of the
die).
Detailed routing left no violation in any trial.

Cells by region after the second placement of m128-01 (`make
m128-regions`) are below. The lanes of each column fill the end gap and
the channel of their tile and the band below them, the output FIFO lies
along the band's whole length, and the centre gap holds the sheet
alignment, the register file and the row control.

==============  ==========  ===========  =======  =====================================================
Region          Area (um2)  Cells (um2)  Density  Largest units (um2)
==============  ==========  ===========  =======  =====================================================
South band      7,565       4,300        56.8%    output FIFO 1,605, lanes 1, 3, 4 and 5 about 510 each
West end gap    2,127       991          46.6%    lane 0 535, lane 2 383
Channel 0       1,288       591          45.9%    lanes 2, 3 and 1
Centre gap      4,247       2,441        57.5%    sheet alignment 1,225, register file 605, row control 183
Channel 1       1,288       555          43.1%    lanes 7, 6, 4 and 5
East end gap    2,133       792          37.1%    lane 7 404, lane 6 338
==============  ==========  ===========  =======  =====================================================

3. Read nets and macro power
============================

tg-m128-01 split the macros' 17.852 mW at full load as the review had
estimated (design review, case 77): 16.763 mW on the clock pins, 0.773 mW
of leakage and 0.316 mW of switching on the read nets, and sign-off
(so-m128-01) read 17.836 mW against the goal of 17.7 mW. `make
m128-read-nets` on m128-01 gave the nets' mean capacitance by macro:
6.43 and 5.76 fF for slot 2, whose pins face the centre gap while the
select gates of its column sit in the channel, 2.65 and 2.50 fF for slot 0
across the channel, and 1.15 and 0.96 fF for slot 1, 3.24 fF over all 768.
The read paths keep 157 to 212 ps of setup at SS.

The clock pins and leakage leave 0.165 mW for the read nets, so their mean
must come under about 1.7 fF. A buffer at the pin takes the wire off the
macro, at the cost of the buffer's own power.

====================================  =========  =========  =========  =========
Full load, TT (own scripts)           m128-01    m128-02    m128-03    m128-04
====================================  =========  =========  =========  =========
Read buffers                          0          768        525        525 
Read nets, mean (fF)                  3.24       \-         0.89       0.71
Macros (mW)                           17.852     17.620     17.625     17.607
Read buffers (mW)                     \-         0.515      0.426      0.324
Clock tree above the gates (mW)       2.212      2.651      2.393      2.578
Hold cells, SRAM inputs (mW)          0.881      1.048      0.994      1.046
Standard cells (mW)                   45.702     46.937     46.373     46.260
Idle, of full load                    9.5%       10.2%      9.8%       10.1%
====================================  =========  =========  =========  =========

A buffer on every read pin (m128-02) took 0.232 mW off the macros for
0.515 mW of its own, and the tree above the gates of that run came out
0.44 mW larger, which took idle to 10.2%. Buffering only the pins whose
loads lie beyond 6 um (m128-03) leaves the 243 short nets of slot 1 and
brings the mean to 0.89 fF for 0.426 mW. The buffers' own internal power
is most of their cost, so m128-04 uses HB1xp67, whose internal energy is
about 45% of BUFx2's and whose input is 0.32 fF against 0.53 fF; the read
paths have over 100 ps of setup to spare for its delay (102 ps at least in
m128-03). It cost 0.324 mW for 0.245 mW off the macros.

Every buffered trial met the macro goal and missed another: in each the
buffers cost more than they took off the macros, and the tree above the
gates came out 0.18 to 0.44 mW larger than m128-01's, which at idle is
most of the difference. sign-off on m128-03 (so-m128-03) read the macros
at 17.622 mW but power_mw at 63.259 mW (goal 63.24) and the standard cells
at 45.638 mW (goal 45.55). The release keeps m128-01's settings, with no
read buffers, and leaves the macro goal open (tb/pending).

4. Margins after routing
========================

`make m128-endpoint-gap` compares the flow's slack by endpoint with
sign-off's on m128-01 (so-m128-01):

====================  =====================================  ==============================================
View                  Sign-off's worst 100 (flow less        Flow's endpoints within 30 ps of its worst
                      sign-off)
====================  =====================================  ==============================================
func, SS, setup       -6.5 to -1.5 ps, median -3.2           3,097: median -5.5, largest +2.2 ps (galvo_head[1])
shift, SS, setup      -24.2 to -18.2 ps, median -18.8        18 (worst +6,372.5 ps): -20.5 to -20.1 ps
func, FF, hold        -0.4 to +2.4 ps, median +0.7           17,826: median +0.6, largest +7.3 ps (SRAM wd_in)
shift, FF, hold       as in func                             as in func
====================  =====================================  ==============================================

The flow reads setup at most 2.2 ps above sign-off near its worst, so the
setup margins of the routed repair and the recovery stay at 17 ps (15 ps
and that 2.2 ps). The flow reads hold at the SRAM data pins up to 7.3 ps
above sign-off, within the 8 ps of extra hold uncertainty that the routed
repair puts on the SRAM clock pins. Shift-mode setup was first read with
the functional window and found no endpoint; it has about 6.4 ns to spare
and was read again with a 7 ns window on the release layout beside rel-16's
sign-off (the same layout as m128-01), where the flow reads it about 20 ps
below sign-off. The hold views of both modes give the same worst endpoints
(scan inputs and SRAM data pins, which both modes time).

5. Sign-off
===========

The sign-off runs of the trials, without --record, are below (so-m128-02
was stopped once m128-02's own figures had ruled it out).

==========================  =========  ==========  ==========
Figure                      Goal       so-m128-01  so-m128-03
==========================  =========  ==========  ==========
macro_power_mw              <= 17.7    17.836      17.622
power_mw                    <= 63.24   62.827      63.259
standard_cell_power_mw      <= 45.55   44.991      45.638
setup_slack_ns              >= 0.015   0.0207      0.0180
hold_slack_ns               >= 0       0.0019      0.0020
IR drop                     <= 3%      1.04%       1.30%
Mutants killed              \-         96.7%       96.7%
Checks passed               \-         27          27
==========================  =========  ==========  ==========

Both gave SIGNOFF FAIL only on the goals above and on the record check,
which wants a run with --record. The one surviving mutant of both runs
sets a map column's ready copy to 1 in reset: the bench cannot see it,
since the copy agrees with cal_tready again one edge after reset, and the
top's assertion on the copies fails the resets run on it (`make
m128-mutant-ready`, now in CI).

6. Record and release
=====================

m128-05 rebuilt the release layout in build/m128 from commit 4420b6b, with
m128-01's settings and no read buffers, and its DEF, database, netlists,
SPEF and scan chains equal m128-01's by their sums (m128/release-1.6.sha256).
tg-m128-05 is `make check-targets-m128` on it.

rel-16 is `make -j2 signoff-1.6 SIGNOFF_FLAGS=--record` on a fresh clone of
6398c3c with an empty build folder, in 69 minutes beside CI run ci-20.
Releases 1.0 to 1.6 matched their 36 fingerprints, so the fresh clone laid
out release 1.6 equal to m128-01. Sign-off read every figure as so-m128-01
and gave:

::

    OPEN  goals        7 of 8 items passed, 0 s
            fail macro_power_mw: 17.836 (at most 17.7) [open: ...]
    SIGNOFF OPEN fayette_lin_m128 (not signed off): 27 passed; open: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Its target scripts (tg-m128-06) passed: the clock report, Vt share, gated
flops, utilization, reset and scan simulations, power ratios (34.7% and
9.5%), the floorplan check, the spares' reach, the power classes, the
full-load cell power (45.702 mW) and the leakage (0.0813 mW). runs/signoff.csv
holds rel-16's figures.

7. Not checked
==============

The trials ran once each at eight threads. The layout noise between
trials (the tree above the gates moved by 0.44 mW with no change near it)
was not separated from the effect of the buffers.
