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
routed database that release 1.0 signed off (run full-06). The RTL,
testbench, model and flow scripts of release 1.0 stay unchanged, so make
still rebuilds release 1.0's database byte for byte and still runs its
sign-off (``make signoff-1.0``).

2. Files
========

The patches are applied by make to copies in the build folder
(``build/eco1/src``). Nothing under ``rtl/``, ``tb/``, ``model/``, ``tests/``
or ``flow/`` is edited.

=======================  =====================================================
File                     Content
=======================  =====================================================
rtl.patch                register file, read data register, status counters,
                         sheet alignment and top
tb.patch                 testbench: every release 1.0 test and the timeout
                         tests, and a bench of the status counters alone
model.patch              reference model, case generator and model tests
design.json              the patched design as sign-off reads it
release-1.0.sha256       fingerprints of full-06's layout, netlists and chains
cone_copy.py             netlist comparison and the database edit script
eco.tcl                  the ECO stage on the routed database
frozen_except.py         the frozen table's except list, from the ECO's logs
eco.mk                   make rules of all the above
=======================  =====================================================

3. Flow
=======

``make eco1`` runs the steps below. Each writes to ``build/eco1``.

1. Release 1.0's layout is rebuilt by the committed flow, and its final DEF,
   ODB, netlist, SPEF, synthesized netlist and scan chain list are compared
   with the fingerprints of full-06 (``make eco1-start-check``). Any
   difference stops the ECO.
2. The patched RTL is synthesized with release 1.0's synthesis script and
   settings (``make eco1-synth``).
3. ``cone_copy.py`` simulates both synthesized netlists on 20,480 random
   vectors in five mixes (uniform, mostly low, mostly high), with the same
   values on the ports and on the registers of the same name. A register or
   clock gate pin whose input differs in any vector is changed, and a
   register or gate that only the new netlist has is new. The comparison
   only chooses what to copy: the equivalence checks of the final netlist
   prove the result.
4. Each changed pin's cone is copied from the new netlist into the database.
   Copying stops at any net of the new netlist whose vector equals that of a
   net that the database holds under its release 1.0 name and driver, so
   only logic of new function is added. A port or register output reached
   by the copy connects to the nearest net of its buffer tree. New flops are
   the scan twins, take the clock net of their gate (the nearest leaf of the
   tree for a new gate) and the nearest branch of ``scan_en``, and are
   stitched in parts of at most 20 into the nearest chains of their clock.
5. Fill is removed. Logic of release 1.0 that then drives nothing is swept,
   starting from the nets whose loads changed.
6. Every release 1.0 cell is locked. The placer moves only the new cells,
   timing driven and without changing the netlist, and the detailed placer
   legalizes them into free sites.
7. The wires of every net whose pins changed are removed, and global routing
   runs incrementally. Setup and hold of the changed paths are repaired on
   global routes, with release 1.0 cells and untouched nets held.
8. The router routes the changed nets. On extracted wires, every endpoint is
   repaired with the margins of release 1.0's eco stage, by buffers alone,
   since the new sinks move clock arrivals of release 1.0 registers.
9. Fill is put back, and the final DEF, ODB, netlist, SPEF, GDS and views
   are written as for release 1.0.

4. Sign-off
===========

``signoff/fayette_lin_eco1.toml`` includes the same locked limits as release
1.0. Its ``[frozen]`` table starts from release 1.0's final DEF and keeps
ports, pins, pin order, outline, placement and the clock tree. The except
list names the swept release 1.0 cells and the added registers and gates, as
the ECO's own logs give them, and ``make eco1-except-check`` fails if the
committed list differs from those logs. The ECO's targets (cells added,
removed and moved, nets rerouted) are goals, set from the netlist comparison
before the release run.

``make signoff`` rebuilds release 1.0, runs the ECO, the sign-off command on
this configuration and then every target script on the changed layout.
