.. ============================================================================
.. README.rst    release 1.1 ECO on release 1.0's routed database
.. ============================================================================

===========================================
Release 1.1 ECO: galvo position timeout
===========================================

1. Change
=========

Release 1.1 adds a per-head timeout to the galvo position, as the block
specification, section 17, describes. It is made as a functional ECO on the
routed database that release 1.0 signed off. The RTL, testbench, model and
flow scripts of release 1.0 stay unchanged, so that make still rebuilds
release 1.0's database exactly and still runs its sign-off.

2. Files
========

The patches below are applied by make to copies in the build folder
(build/eco1/src). Nothing under rtl/, tb/, model/ or flow/ is edited.

==========================  ==================================================
File                        Content
==========================  ==================================================
rtl.patch                   register file, status counters and sheet alignment
tb.patch                    testbench: every release 1.0 test, and the new
                            timeout tests
model.patch                 reference model and case generator
design.json                 the patched design as sign-off reads it
eco.tcl                     the ECO stage on the routed database
==========================  ==================================================

3. Plan
=======

The ECO runs in these steps, each a make target that writes its result to
build/eco1.

1. Release 1.0's database is rebuilt from the committed flow, and its final
   DEF, GDS and netlist are compared with the fingerprints that the release
   1.0 run recorded.
2. The patched RTL is synthesized with release 1.0's synthesis script and
   settings. The netlist is proved equal to the patched RTL.
3. The two synthesized netlists are compared register by register. A
   register is changed if its fan-in cone (through combinational cells, up to
   registers, clock gates, SRAM outputs and ports) differs, or if it is new.
   A clock gate counts as changed if its enable cone differs.
4. Each changed register's cone is copied from the new netlist into the
   database. Register names match between netlists and database, gate and
   net names do not. A cone leaf that is a register output, SRAM output or
   port connects to the net that the database's buffer tree gives nearest to
   the new cells. New flops are the release's scan twin, take the gated
   clock net of their register's clock gate (or of a new gate for the row
   counts), and are stitched into a chain of their own clock next to them.
   Gates of the database that then drive nothing are removed.
5. Fill is removed. Every release 1.0 cell is locked, and the new cells are
   put at the centre of their connections and legalized into free sites.
6. The wires of every net whose pins changed are removed, global routing
   runs incrementally, and detailed routing routes the changed nets.
7. Setup and hold are repaired on the changed paths with the flow's margins,
   new buffers are legalized the same way, and the changed nets are routed
   again. Fill is put back.
8. The final DEF, GDS, netlist, SPEF and the views are written as for release
   1.0.

4. Sign-off
===========

signoff/fayette_lin_eco1.toml includes the same locked limits. Its [frozen]
table starts from release 1.0's final DEF and keeps ports, pins, pin order,
outline and placement. Fill cells removed where new cells stand, removed
gates and added flops are listed under except, each with its reason. The
ECO's own targets (cells added and removed, cells moved, nets rerouted) are
set as goals from the netlist comparison of step 3 before the run.
