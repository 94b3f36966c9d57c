.. ============================================================================
.. eco1-01.rst    release 1.1 ECO trials eco1-01 to eco1-06
.. ============================================================================

==============================================
eco1-01 to eco1-06: the release 1.1 ECO stage
==============================================

1. What was run
===============

Each trial ran the ECO stage (``make eco1-layout``) on release 1.0's final
database, rebuilt by the committed flow and equal to full-06's in its DEF,
ODB, netlist, SPEF, synthesized netlist and scan chain list (the
fingerprints of ``eco/release-1.0.sha256``). The patched RTL was synthesized
with release 1.0's script: 48,207 cells, 92 registers and gates more than
release 1.0 (100 after eco1-06 gave the timeout field gates of its own).
A trial took one to three minutes on 8 threads. Slacks below are the ECO
stage's own, on the router's extraction. Sign-off's checks were run on
eco1-05 and eco1-06 with ``--only``.

2. Trials
=========

The table gives each trial's change and result.

=======  ==================================================  =========  =========  =====================================
Run      Change                                              Setup      Hold       Result
=======  ==================================================  =========  =========  =====================================
eco1-01  cones copied to the changed registers, new cells    -405.3 ps  -39.3 ps   count to timeout event: ten x1 gates
         at the centre of their connections, repair of the                         spread over 80 um
         changed paths only
eco1-02  new cells placed by the placer, timing driven,      +10.4 ps   -3.7 ps    TRIGGER scan input of head 2, whose
         every release 1.0 cell locked                                             net was held from the repair
eco1-03  every endpoint repaired on extracted wires, by      +10.4 ps   +8.0 ps    sign-off's equiv: 9 registers differ
         buffers alone
eco1-04  each reused net proved equal to the copied one      +10.8 ps   +8.1 ps    equiv: 8 registers still differ
         against the old synthesized netlist
eco1-05  reuse proved against release 1.0's final netlist    +10.8 ps   +8.1 ps    netlist proved equal to the RTL;
                                                                                   clock targets missed
eco1-06  timeout field on a gate of its own, new gates       +10.8 ps   +8.1 ps    clock targets and sign-off's timing,
         ICGx2 beside their flops and hung by arrival                              layout and logic checks pass
=======  ==================================================  =========  =========  =====================================

3. Causes and fixes
===================

eco1-01. The new cells stood at the centre of their connections, which for
the timeout logic lay between the row controller (x = 160 um), the register
file (x = 55 um) and the status counters (x = 18 um). The path from a row
count to the registered timeout event ran through ten x1 gates with 90 to
170 ps of slew and missed by 405 ps, and repair on global routes gave up
over 4% of the period. The placer, run incrementally and timing driven with
every release 1.0 cell locked and no netlist change, moved the new logic
together (eco1-02).

eco1-02. The TRIGGER gate of each head took four more flops, which moved the
clock of its release 1.0 register, and the scan input of head 2's TRIGGER
register missed hold by 3.7 ps. Its net belonged to release 1.0 and was held
from the repair. On extracted wires every net is now open to buffering,
while release 1.0 cells keep their size and place (eco1-03).

eco1-03. Sign-off's equivalence check found nine registers of the new
netlist whose next state differed in the layout (the timeout fields' bit 1
of every head and the status clear strobe's bit 4). The cone copy had
reused a net whose simulation vectors equalled the new one's but whose
function did not. Every reuse is now proved by a SAT miter of the two cones.

eco1-04. Eight registers still differed. The proof had compared the new net
with the old synthesized netlist's net of the same name, but the layout's
repairs had rebuilt that net's logic: ``u_csr_regs._0892_`` of the final
netlist is not the synthesized one. Candidates and proofs now come from
release 1.0's final netlist, and the ECO's netlist was proved equal to the
patched RTL (eco1-05, ``make equiv``: EQUIVALENT).

eco1-05. The clock targets failed on the changed layout:

::

  FAIL  core_clk at ss: skew 98.4 ps (228.9 to 327.3 ps), limit 60 ps
  FAIL  cfg_clk at ss: skew 129.9 ps (201.8 to 331.7 ps), limit 60 ps
  FAIL  cfg_clk at ss: 1123 port-path registers from -66.6 to +63.3 ps of the mean
  note  cfg_clk at ss: clock pin slew up to 145.5 ps ... at u_csr_regs.g_head[1].timeout_q[3]

The new row-count gates hung on leaf nets added their own delay, the
TRIGGER gates drove five flops spread over 20 um with an ICGx1, and a new
free-running flop took a trunk net. In eco1-06 the timeout field has a gate
of its own (RTL patch), new gates are ICGx2 and their flops are legalized
beside them and held while the logic is placed, a free-running flop takes a
leaf among flops, and each new gate is hung on the tree net, among those up
to four levels around its first one, that brings its flops nearest the
arrival of the release 1.0 flops within 20 um (by timing on placement
parasitics; the gate log ``eco_gates.txt`` gives 0.1 to 15 ps of error).

4. Result of eco1-06
====================

==========================================  ==================  ==================
Figure                                      full-06 (1.0)       eco1-06
==========================================  ==================  ==================
core_clk skew, SS / FF                      35.0 / 20.6 ps      41.9 / 25.0 ps
cfg_clk skew, SS / FF                       12.3 / 10.6 ps      25.3 / 13.9 ps
core_clk insertion, SS                      263.7 ps            272.7 ps
cfg_clk insertion, SS                       274.3 ps            287.9 ps
port registers, SS (core, cfg)              -16.5 to +12.5 ps   -16.8 to +12.3,
                                                                -4.7 to +20.5 ps
clock-pin slew, SS                          --                  62.3 ps
cells from the new netlist                  --                  519 (84 flops, 16
                                                                gates, 419 logic)
nets reused, proved equal                   --                  159 (4 refuted)
release 1.0 cells swept                     --                  63
repair buffers                              --                  59
cells added, removed, moved (frozen check)  --                  578, 63, 0
nets rerouted (frozen check)                --                  1,238
==========================================  ==================  ==================

The release 1.0 figures are from tg-05. Sign-off's slack, electrical,
parasitics, corners, placement, grid, macros, structure, crossings and
equiv checks passed on eco1-06 (``--only``, before the bench's patch); its
LVS failed there because that run read a GDS made before the last layout,
and the frozen check named the eight timeout gates that the committed except
list did not yet hold. Both were mended by ``make eco1`` and the except
script before the sign-off runs of release 1.1.
