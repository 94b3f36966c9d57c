.. ============================================================================
.. mo-01.rst    metal-only trials on the base, mo-01 to mo-06
.. ============================================================================

==================================================
mo-01 to mo-06: a metal-only change on the base
==================================================

1. The change
=============

Each trial took a scratch copy of the routed, filled base and made one small
functional change through spares, with `base/trial.tcl` (`make base-trial`,
results in ``build/fayette_lin_base/trial``). The change answers a write to
the upper half of the register space (csr_awaddr[11] set, 0x800 and up,
where nothing is mapped) with SLVERR on csr_bresp[1], held until the
response is taken. It is not a release: the specification answers every
write with OKAY, and no RTL was patched.

The table below gives what was connected, in the cfg cluster nearest the
port buffer of csr_bresp[1].

=====================  ===========================================================
Spare                  Function
=====================  ===========================================================
inv 0                  not csr_awaddr[11]
nand2 0                not (csr_awvalid and csr_awready)
nor2 0                 set = write handshake and address bit 11
inv 1                  not set
nor2 1                 D = set and not cfg reset
ao21 0                 clear = (csr_bvalid and csr_bready) or cfg reset
or2 0                  enable = set or clear
cicg 0                 enable moved from its tie to the enable above
cflop 0                D moved from its tie to D above; clock and scan kept
inv 2                  csr_bresp[1] = flag, into the port's buffer
=====================  ===========================================================

Eight gates, one flop and its clock gate were used. The script clears each
used spare's dont_touch and its tie net's, moves the pins, destroys the
wires of every net whose pins changed (18 or 19 nets with the tie nets),
and routes them again between incremental global routing and detailed
routing. No cell is added, moved or resized.

2. Trials
=========

The table below lists the trials.

=======  ==================  ========  ==========================================
Trial    Base                Cluster   Result
=======  ==================  ========  ==========================================
mo-01    sp-01               u00       stopped at the first edit: the spare was
                                       still dont_touch when its pin was moved
                                       (ODB-0370)
mo-02    sp-01               u00       routed, 0 router violations; setup
                                       +13.90 ps, hold +8.01 ps (flow's report)
mo-03    sp-02 (= full-11)   b00_hi    as mo-02, with the spare paths reported:
                                       enable +333 ps, D hold +3.3 ps at FF
mo-04    full-11             b00_hi    sign-off's frozen (base_layers), routing,
                                       timing: frozen, routing, slack passed;
                                       electrical failed (port_buffers)
mo-05    sp-04               b00_hi    as mo-04 on the kit with tied-high
                                       enables, after the fix below: every
                                       check run passed (10 of 10)
mo-06    full-13, full-14    b00_hi    the trial of the release layout: every
                                       check run passed (10 of 10), 0 cells
                                       changed, 19 nets rerouted
=======  ==================  ========  ==========================================

mo-04's electrical check failed on csr_awvalid and csr_bready, which met
the spare gates with no buffer between. Hold repair had made their input
buffers delay cells (HB1xp67, HB2xp67), and the trial took only a BUF as a
port buffer, so it wired the port nets themselves. The trial now takes the
net behind a port's buffer or delay cell.

mo-05's sign-off compared the trial with the routed base it started from.
The frozen check kept base_layers, ports, pins, pin order and outline, and
its figures show that only wires changed:

::

  PASS  frozen       5 of 5 items passed
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 19
  SIGNOFF PARTIAL fayette_lin_base_trial (not signed off): 10 passed

The routing, parasitics, electrical, slack, corners, clocks, constrained,
sdc and exceptions checks passed too, at setup +24.1 ps and hold +0.1 ps,
which are the base's own (sp-04's hold was the scan enable ends that
sp-07 then repaired).

3. Spare paths
==============

The spare flop and its gate are timed only once a change uses them. The
table below gives their paths in mo-05 on extracted wires.

=================================  ===========  ==========
Path                               Setup (SS)   Hold (FF)
=================================  ===========  ==========
csr ports to the gate's enable     +333.3 ps    +32.6 ps
csr ports to the flop's D          +384.4 ps    +6.9 ps
flop to csr_bresp[1]               +373.4 ps    -
=================================  ===========  ==========

4. What a later ECO must watch
==============================

On the release layout (mo-06), sign-off read the new D path's hold at FF
at +4.6 ps (csr_awaddr[11] into the spare flop), the worst of the trial
layout, against +6.9 ps on the flow's extraction; setup stayed at the
base's +24.1 ps.

A port's buffer may be a delay cell after hold repair, and a fix must wire
behind it. The D hold of a new flop fed from a port or a nearby flop is
small (+3.3 to +6.9 ps here), and metal alone cannot pad it: a fix must
read its hold at FF before it is routed, and choose a farther source or a
spare buffer in the path if it is short. The trial did not patch the RTL,
so sign-off's equivalence, bench and structure checks were not run on it
(its configuration still states every response OKAY), and it records only
the frozen, routing and timing checks.
