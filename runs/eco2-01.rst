.. ============================================================================
.. eco2-01.rst    release 1.4 ECO stage trials, eco2-01 to eco2-04
.. ============================================================================

================================================
eco2-01 to eco2-04: the release 1.4 ECO stage
================================================

1. What was run
===============

Each trial ran the ECO stage (`make eco2-layout`, `eco2/eco.tcl`) on release
1.3's final database in the working checkout, rebuilt by the flow and equal
to full-13's by the sums of eco2/release-1.3.sha256. The stage connects the
spares of the connection list, routes the touched nets and reports timing on
extracted wires. The first three trials ran while the stage script was
written, before the plan's goals were written down; the goals of the plan
were then set from the reasoning in its section 4, not from these results.
Figures are the flow's own (router's extraction), in ps.

2. Trials
=========

The table below lists the trials.

=======  ===================================  ===========================================
Trial    Change                               Result
=======  ===================================  ===========================================
eco2-01  62 connections; detailed route       stopped: DRT-0073, 383 port pins without
         limited to M2 to M4                  access on the lower top layer
eco2-02  detailed route on M2 to M7, wires    routed, 0 violations; 54 nets rerouted (52
         of every touched net removed         touched, 2 neighbours); setup +15.25, hold
                                              +8.07; read data bit 0 setup +31.24 (the
                                              cfg_clk worst, was +76.12 at rdata[27])
eco2-03  wires of nets that only gain a       routed, 0 violations; 52 nets rerouted;
         load kept; the router's own          wires still up to M7; reach FAIL, or2 36.26
         first-net and no-timing options      um at input4334 with both b00 OR2s used
eco2-04  read flag load on b00_lo's AO21;     routed, 0 violations; 52 nets rerouted; setup
         ID select inverted in b03_hi         +15.07, hold +8.07; read data bit 0 setup
         (65 connections, 23 spares); the     +60.52, bit 1 +40.96; new paths' hold at FF
         router's own options dropped         +40.96 or more; reach PASS
=======  ===================================  ===========================================

3. Causes and fixes
===================

In eco2-01 the detailed router's top layer held every net, not only the
change's: the port pins stand above M4 and lost their access. The router's
range stays M2 to M7 from eco2-02 on, and only the global routes of the
change are kept to M2 to M4. The detailed router still detoured a few of the
change's nets on M5 to M7 in the crowded rows around y = 19 um (13 nets on
M6, 4 on M7 in eco2-04), so the plan lets the change use every signal layer
and sign-off's frozen check holds the power mesh layers (V7, M8, V8, M9).

In eco2-02 the new AND2 in front of read data bit 0 took the ID select's
complement from the existing inverter u_csr_regs.u_axi._1786_, 30 um away,
behind a select that arrives 1,386 ps after the edge (the read address has
680 ps of input delay). From eco2-04 the select is inverted by the spare
inverter of b03_hi beside the flops, which gave back 29 ps.

In eco2-03 the change used both b00 OR2s, and input4334 at the left edge was
then 36.26 um from the nearest OR2, beyond the kit's 32 um reach. From
eco2-04 the read flag's load is an AO21 with both AND inputs joined.
Keeping the wires of nets that only gain a load did not keep the layers low,
but it left two neighbours unmoved; it stays. The router's first-net and
no-timing options did not keep the nets on their guides' layers and were
dropped, so that the stage uses the flow's commands alone.

4. Sign-off of the trials
=========================

so-eco2-01 ran sign-off's structure, crossings, equiv, rtl, frozen, routing
and timing checks on eco2-03's layout. Structure, crossings, equiv, rtl,
routing and every timing check passed. Frozen failed: its layers list named
the layers the change may use, and sign-off's list names the layers that
must not change. The list now names V7, M8, V8 and M9. The run was stopped
before it wrote its report, once eco2-04 had replaced the layout.

so-eco2-02 ran every check on eco2-04's layout while the bench was not yet
patched. Every layout, timing and equivalence check passed, among them
frozen (0 cells added, removed, resized or moved, 52 nets rerouted), equiv,
rtl, routing, drc and lvs, with setup +24.1 ps and hold +5.3 ps. The bench,
gate-level simulation, coverage, mutants, power and IR failed on the old
bench's ID of 0x464C0101, design on a thirteenth bench run (at most 12 are
allowed; the response steps then joined the csr run), and record on the
missing row. so-eco2-03 then ran the function checks with the patched bench:
design, bench (16 of 16), coverage, gate-level simulation, mutants, power
(82.6 mW) and IR (1.85%) passed.

The project's target scripts ran on eco2-04's layout as tg-12 and passed
with release 1.3's figures (section 1 of the README), and the reach of the
spares left passed (or2 31.16 um, cflop 35.26 um).

5. What was not checked
=======================

The trials' figures are the router's extraction. The stage times the new
paths in the functional mode only; shift mode is left to sign-off.
