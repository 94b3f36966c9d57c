.. ============================================================================
.. sp-01.rst    base trials sp-01 and sp-02, fingerprints fp-01
.. ============================================================================

==============================================================
sp-01 and sp-02: the ECO-ready base; fp-01: one flow rebuilt
==============================================================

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

5. What was not checked
=======================

sp-01's sign-off (so-base-01) ran on the first kit and is not a record.
sp-02 was not signed off by itself: its settings are those of commit
0e0a1a8, which the record run full-11 built again from a clean clone.
