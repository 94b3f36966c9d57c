.. ============================================================================
.. integration.rst    fayette_lin datasheet for the top level
.. ============================================================================

.. include:: integration_tables.rst
   :start-after: .. begin runs
   :end-before: .. end runs

====================================
fayette_lin integration datasheet
====================================

1. Block and outline
====================

fayette_lin is the dual-gain sCMOS pixel linearizer of the camera ingest
processor. Eight lanes correct one beat of eight pixels per cycle, a map
buffer of twelve `fakeram_256x64` SRAMs holds three calibration rows, and an
AXI4-Lite register file on cfg_clk holds the row parameters and the sheet
alignment settings. The block is one flat ASAP7 level, closed at 1.475 GHz
(678 ps) at the slow corner, and it is placed as a 6:1 strip between the
sensor-link partition to the north and the frame packer to the south.

The top level receives the GDS, the abstract LEF, the routed netlist, its
SPEF, Liberty models at the SS and FF corners, and constraints for the
functional and scan shift modes (section 9). The figures in this datasheet
come from layout run |RUN|, its sign-off run |SIGNOFF| and the project's own
target run |TARGETS|, and every table that holds them is written by the
`integration-tables` make target, so a release run replaces them as a whole.

The outline and the layers that the LEF of |RUN| blocks are listed below.

.. include:: integration_tables.rst
   :start-after: .. begin outline
   :end-before: .. end outline

Every routing layer is blocked over the whole outline, so no top-level wire
crosses the block and every connection ends at a pin on the edge or, for the
supplies, on the M9 pin shapes. The outline is frozen with the RTL (fayette_lin
block specification, section 16).

2. Pins
=======

Data enters from the north and leaves to the south, and only control runs
along the strip. The pins of |RUN| are listed below by edge and layer. Wide
buses have a row of their own, and positions are measured along the edge
from the west end (north and south edges) or from the south end (west and
east edges).

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

Pixel i (`pix_tdata[24i+23:24i]`) sits over lane i, and calibration records
2j and 2j+1 over lane pair j, so the sensor-link partition must present each
lane's data over that lane. The stream handshakes, TUSER, TLAST, `core_clk`
and `core_rst_n` are at the north centre, all result pins at the south
centre, the register bus, the alignment ports, `cfg_clk` and `cfg_rst_n` at
the west end, and the scan ports at the east end, chain k in the k-th band
from the south.

3. Clocks
=========

`core_clk` (678 ps) enters at the north centre. `cfg_clk` is core_clk divided
by two outside the block and enters at the west end. Its rising edges must
coincide with every other rising edge of core_clk (the even core edges of the
fayette_lin interface specification, section 1). The constraints declare
cfg_clk as a clock generated from core_clk at its own port with no delay
between the two ports, and every transfer between the clocks is timed as a
synchronous path, so any offset between the two clock pins at the top level
counts directly against those transfers and must be timed there.

The table below gives the offset that the paths between the clocks leave in
the final layout of each delivered release, one corner a run (`make
clock-offset` on the release's final layout and SPEF with its functional
constraints, in the flow's timer). A cfg_clk edge that is late at the pin by
d gives the paths from core_clk to cfg_clk d more setup and d less hold, and
the paths from cfg_clk to core_clk d less setup and d more hold, so the
early window is the smaller of the first setup and the second hold slack,
and the late window the smaller of the first hold and the second setup
slack.

===========  ======  =====================  =====================  ==============================
Release      Corner  core_clk to cfg_clk    cfg_clk to core_clk    cfg_clk at the pin may be
                     setup / hold           setup / hold
===========  ======  =====================  =====================  ==============================
1.4.1        SS      +72.1 / +43.2          +19.0 / +65.7          65.7 early to 19.0 late
1.4.1        FF      +177.0 / +29.1         +144.1 / +17.6         17.6 early to 29.1 late
1.5.1        SS      +28.6 / +55.9          +21.9 / +53.9          28.6 early to 21.9 late
1.5.1        FF      +149.8 / +28.8         +150.9 / +14.0         14.0 early to 28.8 late
1.6.1        SS      +38.5 / +29.8          +20.5 / +30.8          30.8 early to 20.5 late
1.6.1        FF      +200.3 / +10.4         +155.5 / +16.2         16.2 early to 10.4 late
===========  ======  =====================  =====================  ==============================

A top level must keep the offset inside the narrower of the two corners'
windows: 17.6 ps early to 19.0 ps late for release 1.4.1, 14.0 ps early to
21.9 ps late for release 1.5.1 and 16.2 ps early to 10.4 ps late for
release 1.6.1. The figures are the flow's timer on the final layout and its
own extraction (layouts rp-09, rp-10 and rp-11, run record rp-09),
which read within a few ps of sign-off's near the worst ends (run records
gp-01 and m128-01); the frozen releases' windows were not computed.

Inside the block each clock has its own tree. The core_clk tree runs as a
balanced trunk from the north centre to the four lane-pair tiles, and the
cfg_clk tree stays at the west end, delayed at its root until its mean
arrival meets that of core_clk. The insertion delays at the slow and fast
corners, measured on |RUN| with its SPEF by `make clock-report` in run
|TARGETS|, are given below. Arrivals are the midpoint of the early and late
arrival at each rising-edge register, so they belong to the tree alone. The
SRAM clock pins are left out of the register figures and shown apart.

.. include:: integration_tables.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

A neighbour's register that exchanges data with the block should see its
clock at about the block's mean arrival at the same corner, because the port
budgets of section 4 count from that mean. Every register on a port path lies
within 34 ps (5% of the period) of the mean, which the column of port
registers shows.

The Liberty models carry the tree as clock tree paths on the clock pins,
for balancing by a clock tree builder that reads them. Their figures, and the
minimum period that each model states, are given below at the slew of
section 11.

.. include:: integration_tables.rst
   :start-after: .. begin model clocks
   :end-before: .. end model clocks

4. Port budgets
===============

Every port delay in the functional constraints counts from the mean arrival
of the port's clock at the block's registers, not from the clock pin. Inputs
are assumed to be driven by a `BUFx4_ASAP7_75t_R` and every output to drive
4 fF. The budgets are those of the locked limits, and the table below refers
them to the edge at the clock pin with the mean arrivals of section 3. For an
input, the latest time is when data may last arrive at the pin and the
earliest is when it may first change after the capturing edge. For an output,
the latest time is when the block's output has settled for the next edge and
the earliest is when it may first change.

.. include:: integration_tables.rst
   :start-after: .. begin budgets
   :end-before: .. end budgets

Every minimum delay is zero. The block therefore assumes that a source holds
its data at least until the clock reaches the block's own registers, and it
holds its outputs in the same way. The reset pins, and the scan pins while in
functional mode, have half a period. In shift mode every port has a fifth of
the 10 ns period both ways, also from the mean arrival.

`out_tready` has 300 ps rather than 270 ps because it stays at the south
centre beside the output FIFO. The alignment ports have 370 ps because their
source, the galvo scan controller, lies across the die.

5. Resets
=========

Both resets are active low and synchronous to their own clock, and the block
has no asynchronous reset because no ASAP7 scan flop has one. Both clocks must
therefore run while a reset is low. Each reset is registered at its pin and
timed as an ordinary input with half a period, so the top level must drive it
from a register on the same clock. The requirements are listed below.

==============  ========  =====================  ===================================  ================================
Reset           Clock     Minimum low            Ports held inactive while in reset   Ready again after release at d
==============  ========  =====================  ===================================  ================================
``core_rst_n``  core_clk  4 core cycles          ``pix_tready``, ``cal_tready``,      ``pix_tready`` and ``cal_tready``
                                                 ``out_tvalid``, ``line_trigger``     can rise from core edge d+3
``cfg_rst_n``   cfg_clk   2 cfg cycles           ``csr_awready``, ``csr_wready``,     requests are accepted from the
                          (4 core cycles)        ``csr_arready``, ``csr_bvalid``,     third cfg edge after the pin is
                                                 ``csr_rvalid``                       sampled high
==============  ========  =====================  ===================================  ================================

The pin register samples a reset at the first edge at which it is low, edge
p. Units act on core_rst_n at core edge p+3, and on cfg_rst_n at the second
cfg edge after p, and the readies are low after that edge. Transfers accepted
before a reset reaches a port's logic are discarded. A request that is
offered in the first cycle after the release waits for its ready and is then
handled normally.

The two resets may be asserted in any order and alone. core_rst_n alone
clears the streams, slot states, status and loop state and keeps the register
file and the SRAM contents. cfg_rst_n alone returns the register file to its
reset values, which the next calibration rows and the alignment loop take at
once, and leaves the streams running. To start from power-up, both resets are
held for their minimum lengths with the clocks running, the registers are
written after cfg_rst_n is released, and the first calibration row of a head
follows the writes of that head's row parameters. A write is used by a row
when it commits at or before core edge m+3, where m is the edge of the row's
first beat (fayette_lin interface specification, section 3.2). The outcomes
of a reset that meets a transfer between the clocks are given in the same
specification, section 5.3.

6. Scan
=======

Every flop is a scan flop, and the block has 16 chains with their ports at
the east end. In shift mode the tester drives `core_clk` and `cfg_clk` with
one clock of 10 ns (100 MHz) in phase, and `scan_en` is high. `scan_en`
drives the scan enable of every scan flop and the test enable of every clock
gate through a buffer tree, which the shift constraints time with 2 ns (a
fifth of the period) from the mean clock arrival. In functional mode
`scan_en` must be held low, which the functional constraints and the Liberty
models assume.

Each chain runs on one clock, so no lockup latches are needed, and the chains
of each clock are balanced and stitched by location. The scan flops have a QN
output only and every flop shifts through it, so each flop inverts the bit. A
chain of odd length therefore delivers the complement of what was shifted in.
The chains of |RUN| are listed below.

.. include:: integration_tables.rst
   :start-after: .. begin chains
   :end-before: .. end chains

A bit applied to `scan_in[k]` before shift edge j appears on `scan_out[k]`
after edge j + L - 1, where L is the chain's length. The shift of every chain
was checked by simulation of the routed netlist of |RUN| in run |TARGETS|.
No capture mode is constrained (section 12).

7. Power grid
=============

The grid has rails on M1 and M2, straps on M5 and M6 and a mesh on M8 and M9.
Its layers are given below.

=====  =========  ==========  ===========  ============================================
Layer  Direction  Width (um)  Pitch (um)   Use
=====  =========  ==========  ===========  ============================================
M1     along x    0.018       row pitch    rails of the standard-cell rows
M2     along x    0.018       row pitch    rails, joined to M1
M5     along y    0.120       5.40         straps, every 2.16 um over the SRAMs, which
                                           reach their M4 supply pins
M6     along x    0.288       10.80        straps between the M8 straps
M8     along x    1.600       10.80        mesh, joined to M5 where they cross
M9     along y    1.600       10.80        mesh and the block's supply pins
=====  =========  ==========  ===========  ============================================

The supply pins are the M9 straps, which run over the whole height of the
core. Their shapes in the LEF of |RUN| are given below. The LEF blocks M9
everywhere else, so the top-level grid must meet every strap on M9 itself or
from the layer above.

.. include:: integration_tables.rst
   :start-after: .. begin supply pins
   :end-before: .. end supply pins

The static drop of sign-off run |SIGNOFF| is given below, with the power
that sign-off drew from the grid. The limit is 3% of 0.70 V on each rail.

.. include:: integration_tables.rst
   :start-after: .. begin drop
   :end-before: .. end drop

No bump map was given, so the drop takes every M9 pin shape as an ideal
source over its whole length and leaves out the top-level grid. With a bump
map the sources become the bumps, and the drop adds the path from each bump
through the top-level grid to the straps and the current that each strap
gathers along its length. The block's 3% then has to be shared with the drop
of the top level.

8. SRAM views
=============

The twelve SRAMs are the platform's `fakeram_256x64`. Its Liberty is typical
only and serves both corners with a derate of 10% each way, and the kit ships
no layout for it. The following figures therefore rest on the SRAM view and
are estimates:

* the SRAM power in section 10, and the SRAMs' share of the drop in section 7,
* the timing of internal paths that start or end at an SRAM, which sign-off
  times flat and which the models only hold in their minimum period,
* the GDS, in which the SRAM cells are empty, and DRC and LVS, in which they
  are black boxes.

.. include:: integration_tables.rst
   :start-after: .. begin sram pins
   :end-before: .. end sram pins

The port arcs of the Liberty models therefore do not rest on the SRAM view.
Note that the SRAM model charges 1.345 pJ on every clock edge, so a clocked
SRAM costs about 4 mW at 1.475 GHz whether it works or not (fayette_lin block
specification, section 5.1).

9. Views
========

Each view is made by its own make target from the final layout, and `make
views` makes all of those in the views folder. They are listed below.

=============  ===============================  =============  =======  =====  ====================================
View           File                             Make target    Corners  Modes  Notes
=============  ===============================  =============  =======  =====  ====================================
GDS            ``final/fayette_lin.gds``        ``gds``        -        -      made with ``final``, SRAM cells empty
LEF            ``views/fayette_lin.lef``        ``lef``        -        -      abstract, every layer blocked
Netlist        ``views/fayette_lin.v``          ``netlist``    -        both   scan stitched, no fill cells, taps
                                                                               kept, no supply pins
SPEF, SS       ``views/fayette_lin_ss.spef``    ``spef``       SS       both   one extraction of the routed layout
SPEF, FF       ``views/fayette_lin_ff.spef``    ``spef``       FF       both   the same extraction
Liberty, SS    ``views/fayette_lin_ss.lib``     ``lib_ss``     SS       func   written from the SS corner alone
Liberty, FF    ``views/fayette_lin_ff.lib``     ``lib_ff``     FF       func   written from the FF corner alone
SDC, func      ``views/fayette_lin_func.sdc``   ``sdc``        all      func   port delays refer to pins inside the
                                                                               block
SDC, shift     ``views/fayette_lin_shift.sdc``  ``sdc``        all      shift  port delays refer to pins inside the
                                                                               block
=============  ===============================  =============  =======  =====  ====================================

The views lie in the layout's build folder. The kit has one set of
extraction rules, so the SS and FF SPEF files hold the same extraction, as
sign-off's parasitics do at each corner. The Liberty models are written from the
functional constraints without their `set_driving_cell` line, whose
slow-corner driver would otherwise be counted into every arc, and each from
its own corner alone, because with both corners loaded the fast view can take
the slow delays of the SRAMs. The written
SDC files hold plain numbers and source nothing. They keep the block's port
delays against the mean clock arrival by naming a register clock pin inside
the block as the reference of every port. It serves flat timing of the top level with the netlist and the SPEF,
and it cannot be used beside the Liberty models, which have no such pins.

10. Power
=========

The power below was computed by `make power-ratios` in run |TARGETS| on the
routed netlist of |RUN| with its SPEF, at the typical corner, with the
activity of a simulation of the same netlist over the window of the bench
test named in the last column. Standard cells and SRAMs are given apart, and
the SRAM figures are estimates (section 8).

.. include:: integration_tables.rst
   :start-after: .. begin power
   :end-before: .. end power

The full load is one beat in every cycle, and one beat in four is the
quarter-load bench test. The limits are 15% of full-load standard-cell power
at idle and 40% at one beat in four.

11. Timing models
=================

11.1 Arcs
---------

The models hold setup and hold checks of every input against its clock and
clock-to-output delays of every registered output, each as a table over the
clock slew and the data slew or the load. The worst over the bits of each
group of ports is given below for the models of |RUN|.

.. include:: integration_tables.rst
   :start-after: .. begin conditions
   :end-before: .. end conditions

.. include:: integration_tables.rst
   :start-after: .. begin model arcs
   :end-before: .. end model arcs

A setup or hold figure is the time before or after the edge at the clock pin
for which data must be stable at the input pin, and a clock-to-output figure
counts from the edge at the clock pin. The address bits 1:0 are ignored by
the register file and the responses are always OKAY up to release 1.3, so
those pins have no arcs there. Release 1.4 adds clock-to-output arcs on
`csr_bresp[1]` and `csr_rresp[1]` (section 15).

.. include:: integration_tables.rst
   :start-after: .. begin unmodelled
   :end-before: .. end unmodelled

11.2 Models against flat timing
-------------------------------

A few ports of each edge were timed flat on the final layout of |RUN| at SS
with its own SPEF by `make model-vs-flat`, with the functional constraints
from which the models are written and the clocks propagated. Each compared
port is timed from the edge at its clock pin with a delay of zero, and its
setup or hold figure is taken as the model takes it, from the data delay to
each register less that register's clock delay plus its check, the worst over
registers. Clock uncertainty enters neither side. The flat figures are given
with the constraints' derates (5% on cells and nets, 10% on the SRAMs) and
without any, beside the SS model's arcs at the same slews and load.

.. include:: integration_tables.rst
   :start-after: .. begin comparison
   :end-before: .. end comparison

The input checks of the model agree with the flat figures that carry the
derates, and its clock-to-output delays agree with those that carry none. The
remaining differences on outputs come from a load that falls between two
entries of a table, which the timer interpolates linearly.

11.3 What the models leave out
------------------------------

A top level that times the block through its models must add or keep apart
the following.

* OCV derates on clock-to-output delays. The model's output delays are
  nominal, while its input checks already hold the block's derates, so a top
  level should derate the model's delay arcs and leave its check arcs alone.
* Clock uncertainty, which the top level sets for its own clocks.
* Internal paths. Register-to-register paths appear only as the minimum
  period of core_clk, and paths between core_clk and cfg_clk inside the block
  not at all. Sign-off times them flat.
* The variation of the block's own clock trees. The models carry one clock
  tree path per clock and corner, and the spread of the port registers about
  the mean is folded into the arcs without any reconvergence credit.
* The SRAM views, which are typical only (section 8).
* Slews and loads outside a table's index range, where the timer extrapolates
  from the last two entries.
* Scan shift. Both models are for the functional mode with `scan_en` held at
  zero, and the arcs on `scan_in` are the scan flops' functional-mode checks.
  Shift timing needs the netlist, the SPEF and the shift constraints.
* The drivers and loads of the constraints, since the models are written
  without `set_driving_cell` and read the real slew and load at the top level.

12. Release 1.1
===============

Release 1.1 adds a timeout to the galvo position of each head (fayette_lin
block specification, section 17, and interface specification, section 6).
It was made as a functional ECO on release 1.0's routed layout, and the
tables of this datasheet come from the layout of that ECO. The register map
changes as listed below.

===========================  =====================================================
Register                     Change in release 1.1
===========================  =====================================================
ID (0x000)                   reads 0x464C0101
STATUS (0x004)               bit 4 galvo_timeout, RW1C like bits 3:0
GALVO_TIMEOUT_COUNT (0x018)  new, [15:0] timeout events, saturating at 0xFFFF
TRIGGER (+0x18 of head h)    [11:8] timeout T, RW, reset 0 by cfg_rst_n
===========================  =====================================================

The ports, pins, pin order and outline are those of release 1.0, and every
release 1.0 cell stands where it stood. Release 1.0 has no spare cells, so
the ECO uses all layers: the base layers change where the new cells and
repair buffers stand, and the wires of every net whose pins changed are
routed again, with some neighbouring wires that the router moved. The views
change as follows.

===========  =====================================================================
View         Change against release 1.0
===========  =====================================================================
GDS          new cells and wires in the west end, fill moved around them
LEF          unchanged: same pins, same blockages
Netlist      new registers, gates and logic; swept release 1.0 gates gone
SPEF         extracted again from the changed layout
Liberty      same pins and arcs, with the delays of the changed layout
SDC          same constraints; the register that serves as the reference pin of
             the port delays may be another one at the mean clock arrival
===========  =====================================================================

The views of release 1.1 are made by `make eco1` in the ECO's build folder
(``build/eco1``), under the same names as those of section 9. `make views`
still makes release 1.0's views from its own layout.

13. Release 1.2, the 1.6 GHz grade
===================================

Release 1.2 is release 1.1's function at 1.6 GHz (core_clk 625 ps, cfg_clk
1,250 ps) in the same slot. It is a layout of its own from the RTL, made by
`grade/grade.mk` in ``build/fayette_lin_1g6``, so every cell, wire and delay
differs from release 1.1's. The register map, reset values and interface
timing in cycles are release 1.1's, the latency is 17 cycles, and the
neighbours' port budgets are unchanged in ps. The outline, the ports, the
shape and place of every signal pin and the pin order are release 1.0's, and
sign-off's frozen check compares them with release 1.0's layout. The views
change as follows.

===========  =====================================================================
View         Change against release 1.1
===========  =====================================================================
GDS          new placement and routing in the same outline
LEF          same pins and obstructions
Netlist      synthesized again for 625 ps, with more SLVT cells and no full-adder
             cells
SPEF         extracted from the new layout
Liberty      same pins and arcs, delays of the new layout, clock period 625 ps
SDC          constraints of `constraints/fayette_lin_1g6_func.sdc`; shift mode
             unchanged
===========  =====================================================================

The grade's views are made by `make grade-views` under the names of section
9. The tables below come from the views, logs and sign-off of the release
record run full-09 and its target run tg-08, written by `make
grade-model-vs-flat grade-integration-tables`.

The clock trees at 625 ps are given below.

.. include:: integration_tables_1g6.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

.. include:: integration_tables_1g6.rst
   :start-after: .. begin model clocks
   :end-before: .. end model clocks

The port budgets are release 1.1's in ps, and count from the mean arrivals
above.

.. include:: integration_tables_1g6.rst
   :start-after: .. begin budgets
   :end-before: .. end budgets

The power at 1.6 GHz was computed as in section 10, with the bench run at a
0.625 ns clock and the 1.6 GHz constraints.

.. include:: integration_tables_1g6.rst
   :start-after: .. begin power
   :end-before: .. end power

The static drop was computed by sign-off as in section 7, from the power of
the full-load window at 1.6 GHz.

.. include:: integration_tables_1g6.rst
   :start-after: .. begin drop
   :end-before: .. end drop

The timing model arcs at 1.6 GHz are given below, with the conditions of
section 11.

.. include:: integration_tables_1g6.rst
   :start-after: .. begin model arcs
   :end-before: .. end model arcs

The SS model was compared with flat timing of the grade's layout as in
section 11.2.

.. include:: integration_tables_1g6.rst
   :start-after: .. begin comparison
   :end-before: .. end comparison

14. Release 1.3, the ECO-ready base
===================================

Release 1.3 is release 1.2 laid out anew with 871 spare cells in 39
clusters (ECO-ready base: the plan), made by `base/base.mk` in
``build/fayette_lin_base``. Its function, register map, clocks, port budgets
and slot are release 1.2's, the netlist before layout is release 1.2's
synthesis, and the sign-off's frozen check compares the outline, ports,
pins and pin order with release 1.0's layout. The views change as follows.

===========  =====================================================================
View         Change against release 1.2
===========  =====================================================================
GDS          new placement and routing in the same outline, spares included
LEF          same pins and obstructions
Netlist      release 1.2's cells, plus the spare instances (spare_*) with their
             tie nets, clock gates and scan connections
SPEF         extracted from the new layout
Liberty      same pins and arcs, delays of the new layout
SDC          release 1.2's
===========  =====================================================================

The base's views are made by `make base-views`. The tables below come from
the views, logs and sign-off of the release record run full-13 and its
target run tg-10, written by `make base-model-vs-flat
base-integration-tables`. The clock trees reach the spare flops as well.

.. include:: integration_tables_base.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

.. include:: integration_tables_base.rst
   :start-after: .. begin model clocks
   :end-before: .. end model clocks

The scan chains hold the spare flops, 78 in all, none at the end of a chain.

.. include:: integration_tables_base.rst
   :start-after: .. begin chains
   :end-before: .. end chains

The power at 1.6 GHz and the static drop were computed as in section 13.

.. include:: integration_tables_base.rst
   :start-after: .. begin power
   :end-before: .. end power

.. include:: integration_tables_base.rst
   :start-after: .. begin drop
   :end-before: .. end drop

14.1 Spares
-----------

Every spare is named spare_CLUSTER_KIND_N and fixed in place. The hand-off
list doc/spare_cells.csv (written by `make base-spare-list` from the final
DEF) gives each spare's cell, kind, cluster, origin, orientation and clock.
The table below gives the kit of one cluster.

=======  ======================  =====
Kind     Cell                    Count
=======  ======================  =====
inv      INVx1_ASAP7_75t_L       2
inv      INVx3_ASAP7_75t_L       1
buf      BUFx2_ASAP7_75t_L       1
buf      BUFx4_ASAP7_75t_SL      1
nand2    NAND2x1_ASAP7_75t_L     2
nor2     NOR2x1_ASAP7_75t_L      2
and2     AND2x2_ASAP7_75t_L      1
or2      OR2x2_ASAP7_75t_L       1
ao21     AO21x1_ASAP7_75t_L      1
oai21    OAI21x1_ASAP7_75t_L     1
mux      AO22x1_ASAP7_75t_L      2
xor2     XOR2x1_ASAP7_75t_L      1
tielo    TIELOx1_ASAP7_75t_L     2
tiehi    TIEHIx1_ASAP7_75t_L     1
icg      ICGx1_ASAP7_75t_R       1
flop     SDFHx1_ASAP7_75t_R      2
=======  ======================  =====

In the 13 clusters among the register file's flops (the band west of
x = 120 um and the channel cluster at x = 96.5 um), one core_clk flop is
replaced by a cfg_clk flop (cflop) with its own clock gate (cicg). Gate
inputs and flop D pins are tied low and gate outputs are open. The clock
gates' enables are tied high and their test enables are on scan_en, so the
spare flops capture a tied 0 every cycle and shift in the scan chains. Gates
and tie cells carry dont_touch in the database.

14.2 A metal-only fix
---------------------

A fix on this base may rewire spares and route the changed nets, and must
leave every cell, fill included, where and what it is (sign-off's frozen
check keeping base_layers). The order on the database is: start incremental
global routing, clear dont_touch on each spare used and on its tie net,
move its input pins from the tie net to the functional nets and connect its
output, destroy the wires of every net whose pins changed, end incremental
global routing and route. A flop is used with its clock gate: the gate's
enable moves from the tie-high to the fix's enable and the flop's D to its
next state, and its clock and scan connections stay. A port's input or
output buffer may be a delay cell after hold repair, and a fix wires behind
it.

Such a fix can add a few gates of the kit's kinds and, within the register
file's clusters, a cfg_clk register, or elsewhere a core_clk register. It
cannot resize a cell, change a Vt, add a buffer or a hold cell, or change
the SRAMs. A spare gate at the reach bound (32 um Manhattan) costs about 45
to 55 ps at SS, so paths with less slack than that (about 850 lane and 150
sheet-loop endpoints under 60 ps) cannot take a spare in metal. A new
configuration field read far from the register file (lane 7 is about 290 um
from the nearest cfg_clk spare flop) needs an all-layer change. The spare
flop has QN only and no reset, and there is no delay cell, so the fix's own
timing must show its enable setup and its D hold at FF before it is
routed. The trial of run record mo-01 shows the method on a scratch copy.

15. Release 1.4, error responses
================================

Release 1.4 answers a refused register-bus write or read with SLVERR and
reads ID 0x464C0102 (fayette_lin block specification, section 20, and
interface specification, section 7). It was made on release 1.3's routed
layout in metal and vias alone, through 23 of its spare cells, by
`eco2/eco2.mk` in ``build/eco2`` (release 1.4 ECO plan). No cell was added,
removed, resized or moved. The views change as follows.

===========  =====================================================================
View         Change against release 1.3
===========  =====================================================================
GDS          new wires and vias on M1 to M7 for 52 nets; cells, fill and the
             power mesh on M8 and M9 unchanged
LEF          unchanged: same pins, same blockages
Netlist      the same instances; 23 spares connected, 19 new nets, the
             response ports driven by the flags instead of the tie
SPEF         extracted again from the changed layout
Liberty      new clock-to-output arcs on csr_bresp[1] and csr_rresp[1] from
             cfg_clk; other arcs with the delays of the changed layout
SDC          release 1.3's
===========  =====================================================================

The views of release 1.4 are made by `make eco2` under the same names as
those of section 9. The tables below come from the views, logs and sign-off
of the record run full-15 and its target run tg-13, written by `make
eco2-model-vs-flat eco2-integration-tables`. Clocks and power are release
1.3's within 0.1 ps and 0.01 mW, and the timing models gain the arcs of the
two response ports.

.. include:: integration_tables_eco2.rst
   :start-after: .. begin model arcs
   :end-before: .. end model arcs

.. include:: integration_tables_eco2.rst
   :start-after: .. begin unmodelled
   :end-before: .. end unmodelled

.. include:: integration_tables_eco2.rst
   :start-after: .. begin power
   :end-before: .. end power

The register map changes as listed below.

===========================  =====================================================
Register or port             Change in release 1.4
===========================  =====================================================
ID (0x000)                   reads 0x464C0102
csr_bresp[1]                 1 (SLVERR) for a write to a read-only word or to a
                             word without a register
csr_rresp[1]                 1 (SLVERR) for a read of a word without a register
csr_bresp[0], csr_rresp[0]   0, as before
===========================  =====================================================

15.1 Spares left
----------------

The hand-off list doc/spare_cells_1.4.csv (written by `make eco2-spare-list`
from release 1.4's final DEF) marks the 23 used spares. The used spares are
the cfg_clk flop and gate of clusters b00_hi and b00_lo, gates of b00_hi,
b00_lo and b02_hi, and the inverter, AND2 and OR2 of b03_hi. The changed
layers and connections are in doc/eco2_layers.csv and
doc/eco2_connections.csv (`make eco2-docs`).

With these spares gone, every standard cell still lies within 32 um of a
spare gate of each kind and every register-file cell within 40 um of a
cfg_clk flop and gate, but no unused cfg_clk flop is left west of x = 33
um. The table below gives the reach of each kind that the change used,
before and after it, from `make eco2-reach`.

=======  ===========  ==========  =====  ======
Kind     Before (um)  After (um)  Bound  Result
=======  ===========  ==========  =====  ======
nand2    28.89        30.56       32     PASS
nor2     29.43        30.86       32     PASS
or2      28.97        31.16       32     PASS
and2     28.81        28.81       32     PASS
ao21     29.21        29.21       32     PASS
inv      29.08        29.08       32     PASS
mux      28.59        28.59       32     PASS
cflop    25.81        35.26       40     PASS
cicg     25.89        34.16       40     PASS
=======  ===========  ==========  =====  ======

The figures are those of trial eco2-04 (run record eco2-01), whose layout
the record and release runs rebuilt unchanged. A later fix in the west end
of the register file has the cfg_clk flops of b01 (x = 33 um) as its
nearest, and the register file's cells near the ports lie up to 35 um from
them.

16. Release 1.5, power recovery
===============================

Release 1.5 is release 1.4's function laid out anew for less power
(fayette_lin block specification, section 21; release 1.5 power recovery:
the plan). Its outline, pins, pin order, port budgets, clocks and modes are
release 1.4's, and its views are made by `make power-views` in
``build/power`` under the names of section 9. The views change as follows.

===========  =====================================================================
View         Change against release 1.4
===========  =====================================================================
GDS          a new layout in the same outline; power mesh as in release 1.3
LEF          same pins and shapes
Netlist      new: 40 more clock gates, input isolation on pix_tdata and
             cal_tdata, slower Vt twins and smaller drives after routing,
             spare gates enabled from the reset trees
SPEF         extracted from the new layout
Liberty      arcs with the delays of the new layout
SDC          release 1.4's
===========  =====================================================================

The tables below come from the views, logs and sign-off of release 1.5's
final layout (pw-11, sign-off so-power-05), written by `make
power-model-vs-flat power-integration-tables`.

.. include:: integration_tables_power.rst
   :start-after: .. begin model arcs
   :end-before: .. end model arcs

.. include:: integration_tables_power.rst
   :start-after: .. begin unmodelled
   :end-before: .. end unmodelled

.. include:: integration_tables_power.rst
   :start-after: .. begin power
   :end-before: .. end power

16.1 Power by class
-------------------

The table gives release 1.5's power by class against release 1.4's, from
`make power-classes-1.5` (power/analysis/release-1.5). Every figure is at
TT over the bench's windows.

.. include:: ../power/analysis/release-1.5/tables.rst

16.2 Spares
-----------

The kit, its places and its reach are release 1.3's (section 14), and
doc/spare_cells_1.5.csv lists the spares of release 1.5's layout. Two things
changed for a fix. Each spare clock gate's enable is the inverted output of
the nearest last stage of its clock's reset tree, so the gate opens in
reset and in shift only: a fix that uses a spare flop must cut the gate's
enable from that net and connect the fix's enable. The spare flops close
their scan chains, after every design flop of the chain, so a fix that uses
one changes neither chain order nor length. The reach check takes the gate
enables from the reset trees (make power-reach).

16.3 Idle with a calibration row armed
--------------------------------------

The idle figure of section 16.1 is taken with an empty map buffer. A lane's
clock gate stays open while a calibration row is armed and waits for its
pixel row (fayette_lin block specification, section 21), so a block that
has taken a calibration row and receives no pixel beat draws more than
that figure. `make power-idle-armed` measures this state on the final
layout with a testbench of its own (power/idle_armed_tb.sv). The testbench
loads one calibration row of 256 beats for head 0, checks that pix_tready
stays high with no pixel row in progress, and then holds the pixel stream
idle while the eight line trigger generators run as in the bench's idle
run. Power is computed at TT from the final netlist's activity over each
window, as for section 16.1.

The figures of run ia-02 on the final layout (pw-11) are given below. The
share is of full-load cell power, and the SRAM figures are estimates from
their typical views.

=============================  ===========  =============  =====  =================
State                          Cells (mW)   SRAMs (mW)     Share  Window (ns)
=============================  ===========  =============  =====  =================
Full load (bench workload)     46.26        35.39          100%   757 to 4,442
Idle, map buffer empty         4.55         1.55           9.8%   172 to 4,042
Idle, calibration row armed    5.18         1.55           11.2%  312 to 4,182
=============================  ===========  =============  =====  =================

The armed row adds 0.63 mW, all of it in the flops (0.34 mW) and the clock
nets (0.29 mW), since the lane registers are clocked while the row waits.
The bench's own idle run reads 4.56 mW (9.9%) on the same layout. The
SRAMs are not clocked in either idle state, so their figure is leakage.
The figure holds for one armed row at TT. Two or three loaded rows and the
other corners were not measured. It is a figure for integration and not a
target of the block.

17. Release 1.6, the 256x128 derivative
=======================================

Release 1.6 is release 1.5's function for another chip's slot, with the
map buffer in six `fakeram_256x128` (fayette_lin block specification,
section 22; release 1.6, the 256x128 derivative: the plan). It answers the
register bus with the same ID as releases 1.4 and 1.5, 0x464C0102, and
its register map, clocks, modes and port budgets are release 1.5's. Its
views are made by `make m128-views` in ``build/m128`` under the names of
section 9, and every section above holds for it with the figures of this
section in place of release 1.0's.

17.1 Outline and pins
---------------------

The block is a 2:1 rectangle of 244.026 x 120.960 um (29,517.4 um2), core
239.706 x 116.640 um at (2.160, 2.160). Pins lie on the edges of release
1.0's plan (section 2): pixel and calibration streams, core_clk and
core_rst_n north, results south, the register bus, galvo samples, line
triggers, cfg_clk and cfg_rst_n west, and scan east, on M4 to M7, with the
supplies on the M9 straps. Pixel i sits over the i-th eighth of the width,
and the 128 calibration bits of map column j (records 4j to 4j+3) over the
j-th half. The outline and pins of the LEF of m128-01 are listed below.

.. include:: integration_tables_m128.rst
   :start-after: .. begin outline
   :end-before: .. end outline

.. include:: integration_tables_m128.rst
   :start-after: .. begin pins
   :end-before: .. end pins

17.2 Macros
-----------

The six macros stand upright against the north edge, in two tiles of
three, one tile a map column. Each has a 1.08 um halo, and a 2.16 um strip
along its pin edge holds the hold cells of its inputs. The table gives
their places (lower left corner, um).

=====================================================  =======  =======  ======  ========================
Instance                                               x        y        Orient  Pin edge faces
=====================================================  =======  =======  ======  ========================
u_map_buffer.g_slot[0].g_sram[0].u_sram.u_macro        28.242   34.800   MY      channel of column 0
u_map_buffer.g_slot[1].g_sram[0].u_sram.u_macro        62.262   34.800   R0      channel of column 0
u_map_buffer.g_slot[2].g_sram[0].u_sram.u_macro        79.218   34.800   MY      centre gap
u_map_buffer.g_slot[2].g_sram[1].u_sram.u_macro        148.014  34.800   R0      centre gap
u_map_buffer.g_slot[1].g_sram[1].u_sram.u_macro        164.970  34.800   MY      channel of column 1
u_map_buffer.g_slot[0].g_sram[1].u_sram.u_macro        198.990  34.800   R0      channel of column 1
=====================================================  =======  =======  ======  ========================

The SRAM views are typical only (section 8), so the macros' delays carry
10% each way in the constraints, and their power is an estimate.

17.3 Clocks and timing models
-----------------------------

The tables below come from the views, logs and sign-off of release 1.6's
final layout (m128-01, sign-off rel-16, targets tg-m128-06), written by
`make m128-model-vs-flat m128-integration-tables`.

.. include:: integration_tables_m128.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

.. include:: integration_tables_m128.rst
   :start-after: .. begin model arcs
   :end-before: .. end model arcs

.. include:: integration_tables_m128.rst
   :start-after: .. begin unmodelled
   :end-before: .. end unmodelled

17.4 Power
----------

.. include:: integration_tables_m128.rst
   :start-after: .. begin power
   :end-before: .. end power

The table below gives release 1.6's power by class against release 1.5's,
from `make m128-classes` (m128/analysis/release-1.6). Every figure is at TT
over the bench's windows.

.. include:: ../m128/analysis/release-1.6/tables.rst

17.5 Spares
-----------

The kit is release 1.3's, in 40 clusters laid out for the outline (plan,
section 6), and doc/spare_cells_1.6.csv lists the spares of release 1.6's
layout. As in release 1.5, each spare clock gate takes its enable from the
last stage of its clock's reset tree, so a fix that uses a spare flop must
cut the gate's enable from that net and connect the fix's enable, and the
spare flops close their scan chains. The cfg_clk clusters stand west of x =
150 um, around the register file, which lies in the centre gap.

18. Releases 1.4.1, 1.5.1 and 1.6.1
===================================

Releases 1.4.1, 1.5.1 and 1.6.1 repair the map buffer's slot release in
releases 1.4, 1.5 and 1.6 (fayette_lin block specification, sections 5.3
and 23). Each drops into its release's slot with the same outline, pins,
pin order, clocks, modes, port budgets and register map, which sign-off's
frozen check holds, and answers with the same ID, 0x464C0102, so the ID does
not tell a repaired release from its release. Every section above holds
for release 1.4.1 with release 1.4's figures, and sections 16 and 17 for
releases 1.5.1 and 1.6.1, with the figures of the table below in place of
theirs. The views are made by `make r141e-views`, `r151e-views` and
`r161e-views` in ``build/r141e``, ``build/r151e`` and ``build/r161e`` under
the names of section 9.

A top level that gives the block bursts of lost pixel rows gets its rows
computed again after them (specification, section 5.3): with the rows of
one head, at most half the burst, rounded up, pixel rows are zeroed after
it, from the minimum lead to two rows ahead, and the calibration stream is
never held for good. For bursts of 1 to 8 rows the bench zeroes 1, 1, 1,
1, 2, 2, 3 and 3 rows at fixed leads and 1, 1, 1, 2, 2, 3, 3 and 4 with a
calibration source that waits for the pixel row before each row; with the
rows of eight heads in turn, every head at row 2045 first and the burst
starting at head 0's row 2047, bursts of 3, 4 and 12 zero 5, 9 and 13 rows.
Releases 1.0 to 1.6 stop both streams for good after two lost pixel rows
with calibration one row ahead, or three at any lead, until core_rst_n. A top level that stops a
head's pixel rows should stop its calibration rows too, since each
calibration row of that head costs the pixel row that reads it.

The table below gives the figures of each release's changed layout and its
sign-off, in ps and mW, with release 1.4's, 1.5's and 1.6's beside them.
Each repaired release's layout is its layout before the change (rp-09,
rp-10 and rp-11) with the drop of one-beat rows and the tune stage of run
record rp-13.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4.1 (rp-13, rel-23)
     - 1.4 (full-15)
     - 1.5.1 (rp-13, rel-23)
     - 1.5 (pw-11, so-power-05)
     - 1.6.1 (rp-13, rel-23)
     - 1.6 (m128-01, rel-16)
   * - Sign-off verdict
     - PASS
     - PASS
     - OPEN on power_mw and its standard cells
     - OPEN (the same two goals)
     - OPEN on macro power
     - OPEN (macro power)
   * - Setup at SS / hold at FF, sign-off
     - +16.70 / +4.16
     - +24.1 / +5.3
     - +16.4 / +2.2
     - +19.0 / +2.1
     - +16.0 / +1.8
     - +20.7 / +1.9
   * - power_mw / standard cells in it, sign-off
     - 81.46 / 46.09
     - 82.65 / 47.26
     - 81.05 / 45.67
     - 80.92 / 45.55
     - 62.88 / 45.06
     - 62.83 / 44.99
   * - Standard-cell power at full load, own scripts at TT
     - 46.87
     - 48.01
     - 46.38
     - 46.26
     - 45.76
     - 45.70
   * - One beat in four / idle, of full load
     - 37.2% / 14.1%
     - 37.2% / 14.3%
     - 35.5% / 9.8%
     - 35.2% / 9.9%
     - 35.5% / 9.8%
     - 34.7% / 9.5%
   * - Standard-cell leakage at TT, own scripts
     - -
     - 0.131
     - 0.090
     - 0.080
     - 0.095
     - 0.081
   * - Cells synthesized / cell area (um2)
     - 53,545 / 10,190
     - 52,881 / 10,149
     - 54,410 / 10,278
     - 53,876 / 10,143
     - 54,245 / 10,286
     - 54,139 / 10,195
   * - Wire length (um)
     - 370,352
     - 369,620
     - 377,797
     - 371,305
     - 370,856
     - 365,318
   * - Starting utilization
     - 64.7%
     - 64.4% (release 1.3's layout)
     - 64.9%
     - 64.7%
     - 63.6%
     - 63.6%

Sign-off figures are from runs/signoff.csv and each run's report; the
power by the own scripts is `make check-targets-r141` and so on, at TT on
the bench's windows (tg-r141-06, tg-r151-04 and tg-r161-07). The layouts
before the change read, in the same order: setup +14.57, +14.1 and +20.2
ps, hold +4.16, +2.1 and +1.7 ps, power_mw 81.51, 81.21 and 62.95 mW,
46.92, 46.53 and 45.83 mW at full load, and 0.128 and 0.107 mW of leakage
for releases 1.5.1 and 1.6.1. Release 1.6.1's setup meets its goal of +15
ps but stays 4.2 ps below rp-11's on pix_tvalid into lane 0's ready copy,
whose path now passes the drop's gates, and release 1.5.1's full-load cell
power is 0.12 mW above release 1.5's.

19. Open items
==============

* Hold inside the block meets by +4.8 ps at sign-off in releases 1.0 and
  1.1, by +3.2 ps in release 1.2 (scan_en into lane flops, shift mode) and
  by +5.1 ps in release 1.3 (pix_tdata[149] into lane 6).
  A top level that times the block flat with another extraction can read
  less. The tables are
  refreshed from a new layout with `make integration-tables`.
* No capture mode is constrained, so at-speed capture through the scan chains
  is not timed.
* The drop is computed without a bump map (section 7).
* The SRAM views are typical only and have no layout (section 8).
* Only the SS model has been compared with flat timing, on 19 ports. The FF
  model and hold at FF are not compared.
* The power is given at the typical corner only.
* Release 1.5.1 draws more standard-cell power at full load than the goal
  of 46.26 mW (46.38 mW by the own scripts); the sign-off power goals of
  releases 1.5.1 and 1.6.1 stay open (section 18).
