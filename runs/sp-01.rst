.. ============================================================================
.. sp-01.rst    base trials sp-01 to sp-07, fingerprints fp-01
.. ============================================================================

===============================================================
sp-01 to sp-07: the ECO-ready base; fp-01: one flow rebuilt
===============================================================

1. One flow for every release (fp-01)
=====================================

The stage scripts of `flow/` were made to serve releases 1.0 and 1.2 with
each release's settings in a file of its own (commit 5baea4f): a setting
that only release 1.2 changes (slot pins, M6 and M8 straps, Vt swap rounds)
defaults to release 1.0's value in `flow/settings.tcl`, and
`grade/settings.tcl` sets release 1.2's. The seven copied scripts of
`grade/flow` were removed.

Run fp-01 built `make fingerprints` in a fresh clone of 5baea4f with an
empty build folder, at 8 threads a layout: release 1.0 and release 1.2 from
synthesis to the final layout. Every fingerprint matched its record, so the
change moved nothing in either release.

=======  ==============================================  ==========
Release  Files compared (sha256)                         Result
=======  ==============================================  ==========
1.0      DEF, database, final and synthesized netlists,  6 of 6 OK
         SPEF, scan chains, against full-06
1.2      the same six, against full-09                   6 of 6 OK
=======  ==============================================  ==========

2. First base (sp-01)
=====================

sp-01 built the base from release 1.2's synthesized netlist (the same RTL,
period and synthesis settings, so the same netlist) with the first kit:
39 clusters, 832 spares, cfg_clk spares in every cluster west of
x = 110 um, channel clusters at y = 50 um (commit b474cc6). The spares were
created after global placement, legalized with the first detailed placement
and fixed there. The stitcher took the 78 spare flops into the chains
(cfg_clk chain 1,137 flops).

Its sign-off (run so-base-01, in the working checkout) and the plan's review
(design review, section 6) led to the second kit. The reach check, then
Euclidean, passed at 21.9 um against 25 um; taken as Manhattan it read
28.8 um at the channel tops, over the bound. The 13 cfg_clk spares in the
channels and at x = 96 to 115 um cost 30 cfg_clk tree buffers.

3. Second base (sp-02)
======================

sp-02 took the review's fixes into the kit: cfg_clk spares only in the band
west of x = 120 um (12 clusters), channel clusters 15 um below the core's
top edge, reach measured as Manhattan distance against 30 um (commit
0e0a1a8; its scan chain rule, that no spare ends a chain, changes nothing
in this layout, where none did). The table below gives the flow's own
slack by stage beside release 1.2's (full-09) and sp-01's, in ps.

=========  ===============  ===============  ===============
Stage      full-09 (1.2)    sp-01            sp-02
=========  ===============  ===============  ===============
placement  +9.3 / +0.1      +10.7 / +0.1     +7.3 / +0.1
tree       -22.5 / +3.2     +8.5 / +3.2      -27.3 / +3.2
global     +1.6 / +2.3      +1.9 / +2.3      +2.5 / +2.3
routed     +13.4 / +0.5     +13.9 / -2.6     +8.4 / -3.9
final      +13.3 / +8.1     +13.9 / +8.0     +11.0 / +8.0
=========  ===============  ===============  ===============

Each entry is setup at SS / hold at FF. The design area is 18,573 um2 in
release 1.2, 18,693 um2 in sp-01 and 18,685 um2 in sp-02 (68% utilization).

4. Why the slack after the tree varies
======================================

After the tree, setup repair stops on one endpoint, `scan_out[7]`, the end
of the cfg_clk scan chain. That chain holds only the register file's flops
(x up to 122 um), so its last flop is about 290 um from its pin on the east
edge, and in functional mode the port is timed against core_clk with half of
the 625 ps period outside the block. The repair table shows it:

::

   Iter | ... |  WNS    | ... | Worst Endpt
      2b        -44.379         scan_out[7]
     30f        -44.437         scan_out[7]

The repair goes by the worst end and stops there, so the lane paths that
miss after the tree are left for the repair on global routes, and what is
left depends on the draw (sp-01 +8.5 ps, sp-02 -27.3 ps, full-09 -22.5 ps).
The repair on global routes closes them in every layout, and the routed
slack of the three ends within 3 ps (+11.0 to +13.9 ps). The pin is the
slot's and stays, so the path was not changed. The finding of release 1.2,
that closure depends on the draw, therefore holds for the tree stage and not
for the final layout.

5. Sign-off of the first kits
=============================

A first record run (full-11, a clean clone of 0e0a1a8) rebuilt sp-02's
layout exactly (same DEF sum) and releases 1.0 and 1.2 by their
fingerprints, and then failed sign-off's equivalence check, as so-base-01
had on sp-01. It was stopped there. so-base-01 (sp-01, in the working
checkout) failed two checks besides the record, which had no rows yet:

::

  FAIL  constrained  17 of 19 items passed
        fail endpoints/shift: 58 endpoints are unconstrained: g_lane[0].u_lane.s2_difference[11]$_DFF_P_/SI, ...
  ERROR equiv        5 of 6 items passed
        error registers: 58 of 14074 registers' next states are undecided: spare_b00_hi_flop_0, ...

Both come from the spare clock gates' enables, which were tied low. Timing
then sees the gates' outputs held, so the spare flops have no clock in
either mode and the 58 flops that follow a spare in a chain have their
scan inputs timed in no mode. The equivalence check cannot decide the next
state of a spare that holds an unknown value and feeds a design flop's scan
input. A metal-only edit of sp-02's layout that fed each spare gate's
enable a constant 1 (through a spare inverter) passed the equivalence check
(PASS, 6 of 6), and the kit's third tie cell, a TIEHIx1, now ties the
enables high (commit 3679f9f). The spare flops then capture their tied 0
every cycle, at the cost of their clock power.

sp-03 (that kit with cfg_clk spares only in the band) read 42.3 um of
reach for the cfg_clk kinds against 40 um, at register file cells in the
channel at x = 88 to 121 um, where 123 of its flops sit, and repair's Vt
swap had made one spare flop SLVT. sp-04 put the channel cluster u02 back
to the cfg kind and kept the swap off the spares; its reach read 30.2 um
for the tie-high against the bound of 30 um, whose derivation had missed
the middle of the wide channels and the spread of a cluster, and the bound
became 32 um. so-base-02 signed off sp-04's layout in the working checkout:
every check passed but the record (29 passed), with setup +24.1 ps and hold
+0.1 ps (scan_en into lane 6 flops, shift mode, FF).

6. Hold of the scan enable tree (sp-05 to sp-07)
================================================

Release 1.2's thin hold (+3.2 ps) had the same ends, and so-base-02 showed
the cause. The last repair, on the routed layout, times the functional
constraints, which hold scan_en at 0, so nothing after routing times the
scan enable tree. Its input delay at FF counts from sign-off's reference
register, which the clock reaches 12.6 ps before the mean arrival (149.4
against 162.0 ps), while the flow's own timing read the same ends at
+13.3 ps.

sp-05 freed scan_en in the routed repair, for hold alone, and changed
nothing, since the flow saw those ends at +13.3 ps. sp-06 also took scan_en
15 ps early and barred the scan inputs from the repair; the scan enable
ends went to +29.5 ps on the flow's timing, but the scan inputs, which the
repair had covered before, fell to +0.6 ps. sp-07 keeps the scan inputs in
the repair (commit 2181326). The table below gives sp-04 and sp-07.

==========================  ==============  ==============
Figure                      sp-04           sp-07
==========================  ==============  ==============
Final setup / hold (flow)   +15.2 / +8.1    +15.2 / +8.1
scan_en into SE, FF (flow)  +13.3           +30.2
==========================  ==============  ==============

The routed repair inserted 909 hold buffers in sp-07 (897 ends under its
margin) against 169 in sp-05, and utilization stayed at 68.1%. A count of
the cells that each new buffer reaches, made on the same layout during the
power analysis of release 1.5 (run pa-01), puts 735 of them on scan inputs,
156 on SRAM inputs, 13 on other functional ends and 5 on scan enable pins:
freeing scan_en exposed the scan paths to the repair's functional hold
margin. An earlier version of this record placed most of them on the scan
enable tree, which was wrong. The scan enable ends keep about 17 ps more than before on
the flow's timing, and sign-off of sp-07's layout is the record run
full-13.

7. What was not checked
=======================

so-base-01 and so-base-02 ran in the working checkout and are not records.
sp-05 and sp-06 were not signed off. The offset of sign-off's reference
register was read on one layout; a later layout with another reference
register can differ by a few ps.
