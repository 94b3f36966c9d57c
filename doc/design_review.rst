.. ============================================================================
.. design_review.rst    faults found in the plan and their fixes
.. ============================================================================

==========================
fayette_lin design review
==========================

1. Findings
===========

The plan was reviewed before design work by reviews that took no part in
writing it and worked concrete cases through it. A second review of the plan
followed with three more cases (11 to 13). Every case below held against the
plan as it then stood, and the specification carries its fix. The last column
names the bench run (fayette_lin testbench, run name) or the flow run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Row parameters read when a slot filled and sent through one register
       per lane reach S2 after the row's first beat. With calibration two
       rows ahead, the third slot's set overwrote the second's and a whole
       row ran on another head's parameters.
     - high
     - Each slot keeps its own set, read at its first calibration beat. The
       next set goes to the lanes only after the current row's first beat has
       passed S1, and `pix_tready` waits until the slot is armed
       (specification, section 7).
     - workload, cal_ahead
   * - 2
     - A ready computed from the state before the edge admits one beat after
       the last credit, and a fourth calibration row with no empty slot. A
       slot marked full at its last beat's handshake is read one cycle before
       that beat's write.
     - medium
     - Both readies are computed from the state after the same edge's
       handshakes, and a slot is full only after its last SRAM write
       (sections 5.1, 6).
     - backpressure, cal_ahead
   * - 3
     - Rows framed by beat count alone never realign: a calibration row with
       TLAST on beat 199 shifted every later row by 56 beats.
     - high
     - TLAST restarts the beat index, a row ends at 256 beats, a calibration
       row of wrong length marks its slot bad (section 5.2).
     - errors, resets
   * - 4
     - Line periods cleared to zero by reset trigger every cycle or never;
       the first row before any galvo sample gives an error of -32,000; the
       flyback reads as +65,500.
     - high
     - Period is the nominal period less a correction that reset and the
       trigger enable clear, updates wait for a valid sample, the error is
       taken modulo 2^16 as signed, the period is clamped and the
       integrator holds while clamped (section 9).
     - alignment
   * - 5
     - A one-cycle core event registered at core edge 2m falls between two
       cfg_clk edges, so back-to-back rows were counted all or never.
     - medium
     - Sticky bits and counters stay on core_clk and are read over the
       synchronous path. cfg_clk strobes are cut to one core cycle
       (section 8.1, interface specification 3.2).
     - errors, csr
   * - 6
     - `scan_en` held constant in both modes leaves its tree to every scan
       flop and clock gate untimed.
     - high
     - `scan_en` is held at 0 only in func and timed as an input in shift
       (section 11).
     - sign-off run full-03, slack and constrained in shift mode
   * - 7
     - Two restoring root iterations a stage take about 727 ps with
       overhead against 678 ps.
     - medium
     - Radix-4 digit selection from three trial subtractions side by side
       (section 4).
     - runs place-02 and full-03, slack at the slow corner
   * - 8
     - The SRAM model charges 1.345 pJ on every clock edge, about 4 mW per
       SRAM, against the 1.5 mW assumed.
     - medium
     - SRAM clocks are gated per slot, the grid is sized for the Liberty
       power, and no macro power is added on top (section 5.1, 12).
     - sign-off run full-03, power and ir
   * - 9
     - A rule that picks the lane count nearest 80,000 cells could choose 4
       lanes and miss the throughput goal.
     - medium
     - `LANES` stays at 8 unless 8 lanes cannot be signed off on this
       machine, and an off count corrects the planned size (section 15).
     - first synthesis, run syn-01
   * - 10
     - About 180 gated branches over 430 um against a 60 ps skew target, and
       every port register within 34 ps of the mean arrival.
     - medium
     - Gated branches are balanced through the gates, and the port-register
       window is a clock-tree target (section 12).
     - own clock report tg-03 and sign-off run full-03, clocks
   * - 11
     - The loop adds its correction to the nominal period. A camera behind
       the sheet (positive error) then gets longer lines and falls further
       behind, so the period runs to a clamp.
     - high
     - The correction is subtracted from the nominal period (section 9.2).
       The reference model follows the specification.
     - alignment (closed loop with rows that follow the trigger)
   * - 12
     - After a mid-row core reset, or one pixel row of 257 beats, the reader
       takes the oldest full slot and stays one row off for good, because a
       tag mismatch was only flagged.
     - high
     - Rows are paired by tag, in each head's row order modulo 2048
       (section 5.3). At a pixel row's end the read slot is released with
       every slot up to the last one whose row is at or behind its own
       head's last pixel row, and a read slot kept at three row ends in a
       row is released alone at the third. While rows are out of step, a
       calibration row whose pixel row has started is dropped in another
       slot than the read slot, a row of one beat up to the second edge
       after its beat, and between rows the reader steps over a
       read slot whose row has passed once a later row that is not dropped
       is taken. After a burst of B lost pixel rows of one head at most B/2
       rows, rounded up, are zeroed (1 to 4 for bursts of 1 to 8 in the
       bench); with eight heads in turn bursts of 3, 4 and 12 zero 5, 9 and
       13. Releases 1.0 to 1.6 released only a slot up to one carrying the
       row's tag, which locked after two lost pixel rows; releases 1.4.1,
       1.5.1 and 1.6.1 carry the rule above.
     - errors, resets, lost_rows_min, lost_rows_one, lost_rows_two,
       lost_bursts, lost_bursts_heads, one_beat_rows (releases 1.4.1,
       1.5.1, 1.6.1)
   * - 13
     - SRAMs read again on every idle cycle are clocked at the full rate at
       one beat in four, about 32 mW, so the 40% partial-load target cannot
       be met.
     - medium
     - A slot's SRAMs are clocked only for a write and for the first edge
       after the read slot or address changes, and their outputs hold
       (section 5.1).
     - quarter_load, own power check tg-03 (36.7% of full load)

2. Findings on the layout and the bench
=======================================

Four more cases came from the routed layout, its sign-off runs and the bench
after the freeze. The last column names the run or check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - Route-04 held 7,272 hold cells, 12% of its instances. Most were
       chains that the router's hold repair had put on ends that already met
       hold, since it keeps slack in hand by default. Only 1,567 sat on the
       input buses, whose minimum delay of 0 from the mean clock arrival
       needs 15 to 30 ps with the 5% derates.
     - medium
     - Hold repair pads only ends that miss its margin, and the routed
       layout gets a last repair on extracted wires. Capture registers
       clocked ahead of the mean were tried and not kept.
     - hold-01; release run full-06 (sign-off slack, own power check)
   * - 15
     - Sign-off's setup slack was +1.1 ps. Seven of the ten worst paths ran
       from a scan input through four or five delay cells of hold padding,
       and three from `cal_tvalid` through the row control's slot logic.
     - medium
     - The padding is gone with case 14, and the routed layout is repaired
       to 10 ps of setup on extracted wires.
     - full-03 record (worst paths); release run full-06 (+14.5 ps)
   * - 16
     - Mutant 10 holds the calibration ready copy of lane pair 2 high. The
       pair's input register then loads a held beat early, but each SRAM
       write reads the beat of its own handshake, so no port differs.
     - low
     - The top checks in every cycle after reset that each pair's ready copy
       equals `cal_tready`. The mutant check simulates without assertions,
       so the mutant stays a survivor that changes power only.
     - cal_ahead and backpressure, in which the check fires on the fault
   * - 17
     - From a random register state, the top's check of the lanes against
       the sideband fired at the first edges in every bench test, because
       its enable was a reset copy that starts at any value. The checks of
       the row control and the output FIFO had the same enable.
     - low
     - The checks start once a low reset has passed the reset copies. Only
       checks read the new registers, and the netlist is unchanged.
     - bench-random-init (24 of 24 runs pass; 24 of 24 failed before)

3. Checked and held
===================

The following were recomputed and held: the map buffer size (three rows of
2048 records of 32 bits), the speculative read address, the 24-entry FIFO
against a credit loop of about 20 beats, the 17-cycle latency, the
arithmetic bounds (root at most 11,585, radicand below 2^28), pin counts on
every edge, the outline against the SRAM row, the SRAM read path, the
`out_tready` path, the two-stage multiply and the share of gated flops (about
95%).

4. Review of the release 1.1 change
===================================

The galvo position timeout of release 1.1 (specification, section 17) was
reviewed before its patch was written, by a review that took no part in the
change and got the requirements, the specification's change section and the
ECO plan. It worked the orders of the new state, the read of the timeout
field across the clocks, the new clock gates, the ECO's timing on the strip
and the sign-off checks that a functional ECO trips, and ran two frozen-check
probes on edited copies of release 1.0's DEF. Each case below held against
the plan as it then stood. The last column names the check, run or bench test
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The plan listed removed fill cells and every added flop under the
       frozen table's except list. The placement keep ignores fill, and an
       added flop is a change only under the clock-tree keep, so each such
       name failed as matching no change (probe runs).
     - high
     - The clock tree is kept as well. The except list holds exactly the
       release 1.0 cells that the sweep removed and the added registers and
       gates, written from the ECO's own logs by a script, and a check fails
       when the committed list differs.
     - eco1-except-check (CI); frozen check of the ECO's sign-off (full-08)
   * - 19
     - Cells moved and nets rerouted were to be fixed from the netlist
       comparison, but the router also moves neighbouring wires and repair
       adds buffers, and the specification claimed that base layers change
       only where new cells stand.
     - high
     - The claim is dropped. Goals are set from the comparison with room
       for repair buffers and moved wires, and stated in the ECO's sign-off
       configuration.
     - goals check of the ECO's sign-off (full-08)
   * - 20
     - One new gate for all 32 row-count flops would drive them with an
       ICGx1 and no tree, which broke the clock slew limit on an earlier
       block with 19 flops.
     - high
     - One gate for each head, four flops each, enabled by that head's
       finished row, sample or reset (specification, section 17.5).
     - clocks and electrical checks of the ECO's sign-off (full-08)
   * - 21
     - Repair limited to the changed paths misses release 1.0 registers
       whose clock arrival moves when new sinks join their clock nets, with
       only 4.8 ps of hold in hand at release 1.0.
     - medium
     - On extracted wires every endpoint is repaired, by buffers alone, with
       release 1.0 cells held in size and place. Trial eco1-02 showed it: a
       TRIGGER register's scan input missed hold by 3.7 ps once its gate had
       four more sinks.
     - slack check of the ECO's sign-off (full-08); run record eco1-01
   * - 22
     - Copying the read data cones would rebuild about 1,430 cells of the
       read multiplexer on the block's tightest port path (84 ps at SS).
     - medium
     - The fields of release 1.1 are ORed into the read data register beside
       the release 1.0 multiplexer, and the cone copy stops at every net
       that the database already holds with the same function, proved by a
       SAT miter. The read data change took a few dozen cells.
     - ECO netlist comparison summary; slack check of the ECO's sign-off (full-08)
   * - 23
     - An unregistered timeout event ran from the row controller across the
       west end into the status counters on a cfg-to-core path of one core
       period.
     - medium
     - The event is registered in the sheet alignment, and STATUS bit 4 and
       the counter act at edge m+3.
     - slack check; errors (STATUS clear from -2 to +2 edges of an event)
   * - 24
     - "With every field at zero the block behaves as release 1.0" was false
       after a timeout, since a cleared valid bit stays clear when T is set
       to zero or cfg_rst_n acts.
     - medium
     - The claim holds from core_rst_n with T kept at zero, and the orders
       table states that a cleared bit stays clear until the next sample.
     - alignment (orders of section 17.4), resets (cfg_rst_n in a row)
   * - 25
     - With T = 1 and one sample per row, every row timed the head out, since
       the row in which the sample arrives counts.
     - medium
     - The specification states the count, the T = 1 outcome and that T of 2
       or more must be used with one sample per row.
     - alignment (timeout case, T = 1 and T = 2 with mid-row samples)
   * - 26
     - "At least T" departs from "the row that brings the count to T"
       without saying so.
     - low
     - The choice and its reason (a write at or below the count acts at the
       next row) are recorded in section 17.3.
     - alignment (T = 15 written after 17 rows without a sample; T below,
       at and above the count)
   * - 27
     - LINE_STATUS bit 31 around a timeout was not specified, so a model
       could not predict a read at the edges of the event.
     - medium
     - Section 17.3 and the interface specification, section 6.2, give the
       read at each cfg edge.
     - alignment (LINE_STATUS read at edges m+1 to m+4)
   * - 28
     - The interface specification had no release 1.1 content.
     - medium
     - Interface specification section 6: registers, event edges, orders and
       resets.
     - alignment, errors, resets and csr, written against it
   * - 29
     - The counter's saturation at 0xFFFF needs about 17 million cycles,
       beyond the bench's 40 s.
     - medium
     - A bench of the status counters alone saturates every counter.
     - eco1-unit (status counters bench, in CI)
   * - 30
     - The row-count gate's enable was not named, and the sample gate's
       port enable would open it one edge early.
     - low
     - Section 17.5 names the enable terms and their edges.
     - alignment (random sweep of 64 rows; sample at m+1 against a row)
   * - 31
     - The held period was called "P0 - C", which ignores the clamp; one
       scan chain would grow by 50 flops; the ECO's sign-off figures had no
       record.
     - low
     - The wording refers to period(h). New flops are stitched in parts of
       at most 20 into the nearest chains of their clock. The ECO's
       figures are recorded by a sign-off run with --record.
     - scan shift target on the ECO's layout; record check

5. Review of the 1.6 GHz speed grade
====================================

The plan of the 1.6 GHz grade (release 1.2, grade/README.rst) was reviewed
before its flow was changed, by a review that took no part in the plan and
got the requirements, the grade's limits and the plan. It worked the path
classes that lose the 53 ps, hold at FF with faster cells, the clock trees,
power and IR drop at the higher current, scan shift and the limits, on the
trial reports and on four timing runs of its own on release 1.1's routed
layout at 625 ps (SS setup twice, FF hold in both modes, TT leakage). The
last column names the check, run or trial that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 32
     - The first placement trial synthesized release 1.0's RTL against the
       678 ps constraints, because make's defaults named them, so its
       -20.4 ps and 13.0% SLVT described another design.
     - high
     - Every grade step goes through grade/grade.mk, which sets the design
       file, constraints, flow folder and build folder together. The trial
       was discarded.
     - gr-01 to gr-11 (synthesis logs at 625 ps); ci-grade
   * - 33
     - The path-class script took the first path of each class in group
       order, not the worst, and printed its summary in seconds as ps, so
       release 1.1's worst at 625 ps read -39.3 ps for -42.9 ps.
     - medium
     - Each class is sorted by slack and the summary is printed in ps.
     - rel11-625 (-42.9 ps, `cal_tvalid` to `request_head`)
   * - 34
     - North-centre stream control missed at 625 ps on release 1.1's layout
       (`cal_tvalid` -42.9 ps, `pix_tlast` -31.4, `pix_tuser` -29.4), and
       the plan treated only the register bus. The tree clocks a gate about
       166 ps before its registers, so input paths into clock gate enables
       keep under 100 ps.
     - high
     - Ends of failing paths, clock gates included, move to a faster Vt
       before each repair (an SLVT ICGx1 has about 30 ps less setup than the
       RVT one), and repair after the tree works on these paths.
     - gr-06, gr-09 (tree and routed WNS); slack check of full-09
   * - 35
     - `out_tready` missed by 13 to 19 ps into the output FIFO's count and
       its 24 entry clock gates.
     - medium
     - As case 34.
     - slack check of full-09
   * - 36
     - The lane S2 stage (crossover compare, gain select with a fan-out of
       23, offset subtraction) missed by 38 ps, while the SRAM read into S1
       has 195 ps to spare, so the compare could move ahead of S1.
     - medium
     - Not taken: synthesis for the period and the end swap closed every
       lane stage, so no path needed the RTL change.
     - gr-09 (lane class clean after the tree); slack check of full-09
   * - 37
     - cfg_clk loses 106 ps, not 53, and `csr_araddr` to `csr_rdata` missed
       by 39 ps with most of its delay in decode.
     - high
     - Synthesis at the new period with a 10% late derate rebuilt the
       decode; a later read was kept as the fallback and not needed.
     - gr-01 onwards (cfg class clean at placement); slack check of full-09
   * - 38
     - cfg to core (-28.1 ps) and core to cfg (+15.2 ps) sum to -12.9 ps,
       so balancing the trees alone cannot close both.
     - medium
     - Both directions are timed against one core cycle after the tree,
       whose cfg_clk root delay is set by the flow as in release 1.0, and
       the logic of both sides was rebuilt for the period.
     - slack check and clocks check of full-09; clock report of tg-08
   * - 39
     - Power would have been measured at 1.475 GHz: the testbench's clock
       defaults to 0.678 ns, and the power script to the 678 ps
       constraints.
     - medium
     - Every bench run of the grade's design file sets `+period_ns=0.625`,
       sign-off's power reads that workload, and the power target runs the
       bench at 0.625 ns with the 1.6 GHz constraints.
     - power and IR checks of full-09; power target of tg-08
   * - 40
     - The port register spread was still checked at 34 ps, 5% of 678 ps,
       where 5% of 625 ps is 31.25 ps.
     - low
     - The clock report takes the spread from the release, 31.25 ps for
       the grade.
     - clock report of tg-08
   * - 41
     - 715 scan inputs had 8 to 10 ps of hold at FF, and a scan flop moved
       from RVT to SLVT takes about 13 ps from its successor's hold. The
       SRAM's 50 ps hold check carries no derate for its typical-only view.
     - medium
     - Hold is repaired after every Vt move, at SS and FF, with the scan
       margin, and the eco stage keeps 16 ps of hold uncertainty at the
       SRAM clock pins.
     - hold in the slack check of full-09
   * - 42
     - The plan stated SLVT as a share of placed cells and setup at SS only,
       where the requirements count instances and ask for setup and hold at
       SS and FF.
     - low
     - The plan states the targets as written.
     - vt-share target of tg-08; slack check of full-09 (both corners)

The review found the SRAM read (+195 ps) and SRAM inputs (+93 ps), the
clock trees (core_clk mean 248 ps, spread 42 ps), the pixel valid to the lane
clock gates, shift-mode hold (+8.1 ps) and the limits file to hold on
release 1.1's layout at 625 ps. It scaled idle power and IR drop from
release 1.1's figures without a power run, and did not check setup at FF,
IR drop near the SRAMs, hold on a new Vt mix, scan chain order or sign-off.

6. Review of the spare-cell plan
================================

The spare-cell plan of release 1.3 (ECO-ready base: the plan) was reviewed
by a review that took no part in the plan and got the requirements, the grade's
limits, the plan, the kit and the script that creates the spares. It worked
a fix of a few gates in a lane, in the sheet loop and in the register file,
a fix that needs a flop, the spares' leakage and clock power against the
idle target, and their timing and IR cost at 625 ps, on the first base
layout (run sp-01) with timing and power runs of its own (SS and FF, both
modes, cts and final databases, Liberty sums). The last column names the
check, run or trial that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 43
     - The metal-only trial stopped at its first edit (ODB-0370), because it
       cleared a spare's dont_touch only after disconnecting the pin, so
       nothing yet showed that the method works.
     - high
     - The trial clears dont_touch on the spare and on its old net before
       the pin is moved. The integration notes give that order.
     - trials mo-02 and mo-03; trial sign-off mo-04 (frozen base_layers)
   * - 44
     - The reach bound is a distance, not a timing budget. A spare gate at
       the bound costs about 45 to 55 ps at SS, and 853 lane and 156
       sheet-loop endpoints have less than 60 ps of setup slack. The reach
       was Euclidean where a fix is wired along the grid (28.7 um Manhattan
       against 21.2 um).
     - high
     - Reach is Manhattan, with a bound of 32 um, and the plan gives the
       budget of a gate at the bound and the endpoints it cannot serve. The
       finer pattern the review proposed (four gates every 5 um in the
       lanes) was not taken: it would not make the lanes' critical paths
       fixable in metal, and it would triple the clusters.
     - reach check of full-13 (tg-10); plan section 3
   * - 45
     - Spare flops and clock gates are not timed in functional mode, since
       their gates are held off: the enable's setup and the new D path's hold
       at FF appear only when a fix uses them.
     - medium
     - The trial reports the spare gate's enable and the flop's D at SS and
       FF on extracted wires; the plan states the limit. Sign-off then showed
       the gates held off to be untimed in shift mode as well, and the
       enables were tied high (plan, section 2.5).
     - trials mo-03 and mo-05 (enable setup +333 ps, D hold +3.3 and
       +6.9 ps at FF)
   * - 46
     - The 13 cfg_clk spares cost 30 cfg_clk tree buffers, three of them in
       the channels far from the register file's flops, and moved cfg_clk
       6 ps ahead of core_clk at FF.
     - medium
     - cfg_clk spares stand only among the register file's flops: in the
       band west of x = 120 um and in the channel at x = 88 to 121 um, where
       123 of its flops sit (13 clusters).
     - sp-02 to sp-07 (tree logs); full-13 (clocks, slack)
   * - 47
     - The plan understated the kit's limits: a configuration field read at
       lane 7 is 290 um from the nearest cfg_clk spare flop, the flop has QN
       only and no reset, three inverters serve every polarity and select,
       there is no tie-high or delay cell.
     - medium
     - The plan and the integration notes state these limits.
     - plan section 3; integration section 14
   * - 48
     - The trial's sign-off configuration describes the base's function
       (register bus responses always OKAY, the base netlist), so its
       equivalence and bench checks could not pass.
     - medium
     - The trial runs only the frozen, routing and timing checks, and its
       record says so. A later ECO patches the RTL and proves its netlist.
     - trial sign-offs mo-04 to mo-06 (run record mo-01)
   * - 49
     - Structure and equivalence had not run on a layout with 624 open
       outputs, 78 tie cells, 78 flops that never clock and 52 clock gates
       held off.
     - medium
     - Sign-off's structure and equivalence checks run on the base. The
       structure check passed with no entry. The equivalence check failed
       on 58 spare flops while their gates were held off (so-base-01) and
       passed once the gates' enables were tied high; no entry was added.
     - so-base-02 and full-13 (structure, equiv, rtl); make base-equiv
   * - 50
     - The idle cost was stated against the whole block's power; the idle
       target counts standard cells only (6.2 mW against 47.1 mW), and the
       cost is the spare gates' clock, about 0.1 mW, not their leakage.
     - low
     - The plan states the cost against the target's totals.
     - power_ratios of the target scripts on full-11
   * - 51
     - Spare flops sit unevenly in the chains, and one that ended a chain
       would put an unclocked value on scan_out in functional mode.
     - low
     - The stitcher moves the last ordinary flop of a chain to its end when
       the chain would end on a spare.
     - scan chains of full-13; scan shift target of tg-10
   * - 52
     - The plan's figures differed from the layout (cluster count, channel
       widths, cluster leakage).
     - low
     - The plan was corrected.
     - plan sections 2 and 4

The review found the base's layout sound after the tree and at the end
(setup +13.9 ps and hold +8.0 ps in the flow's report, against +13.3 and
+8.1 ps for release 1.2), the spares within 2.3 um of their cluster centres
and shift-mode hold at the spare flops of +3.9 ps. It did not run sign-off,
the project's power, scan or four-state scripts, or a layout run, and it did
not separate the hold buffers that the spares cost from the draw of the
layout.

7. Review of the error responses (release 1.4)
==============================================

The change of release 1.4 and its ECO plan (release 1.4 ECO plan) were
reviewed by a review that took no part in them and got the requirements,
the grade's limits, the specification and interface specification, the
plan, the connection list, the RTL patch, the stage script and the
sign-off configuration, with the results of trial eco2-03. It worked the
cases of the function (write orders, held responses, a read with a write,
reset while a response is held, the edges of the map, every head's
LINE_STATUS, a write without strobes, ID) through the RTL and the gate list,
evaluating the gates against the RTL for every word address and handshake
state (65,536 cases, no mismatch), and the cases of the ECO (clusters and
distances, hold at FF of each new path, port buffers, scan and clock gate of
the used flops, spares left, the reused nets of the plan, reset polarity,
frozen table and goals). It did not run sign-off, the simulator, the
equivalence checker or a layout step. The last column names the run or test
that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 53
     - The layout of eco2-03 used both OR2s of clusters b00_hi and b00_lo,
       and the OR2 reach of the spares left was then 36.26 um at input4334,
       beyond the bound of 32 um.
     - high
     - The read flag's load is an AO21 of b00_lo with both AND inputs
       joined, which keeps that cluster's OR2. The reach of what is left
       is checked on the final layout with the used spares taken out.
     - trial eco2-04; make eco2-reach in the target runs of the record
       and release runs
   * - 54
     - The model and bench patches were empty: the bench still expected ID
       0x464C0101 and failed on any response but OKAY, so no test covered
       the new function.
     - high
     - The model answers each access with its code, and the bench checks
       every response against a map written from the specification and
       cross-checked with the model. The csr run adds the response steps:
       write orders, held responses, a read with a write, reset while held,
       the edges of the map, the read-only registers, writes without
       strobes and a sweep of all 1,024 words.
     - make eco2-bench and eco2-bench-bad; sign-off bench, coverage,
       mutants and gatesim (so-eco2-03 and the record run)
   * - 55
     - ci-eco2 named targets that no makefile defined, so make ci would
       fail on landing.
     - high
     - eco2/function.mk defines eco2-model-test, eco2-bench and
       eco2-bench-bad.
     - CI on the landed main
   * - 56
     - The RTL's flags are enable registers, while the layout's are spare
       flops behind spare clock gates with other names, so the equivalence
       checks must pair registers that differ in name and clocking.
     - medium
     - No change: sign-off's equiv and rtl checks pair renamed registers and
       prove clock gates as enables. The specification's section 20.3 now
       separates the register from its layout.
     - sign-off equiv and rtl on eco2-03 (so-eco2-01) and eco2-04
       (so-eco2-02): both passed
   * - 57
     - The interface specification and the integration datasheet still said
       that every response is OKAY, and the specification's register map
       did not point to the new section.
     - medium
     - Interface specification section 7 and integration datasheet section
       15 describe release 1.4; the register map and the model arcs point
       to them.
     - document review
   * - 58
     - The plan and the sign-off configuration swapped the counts of new
       nets and of nets gaining a load.
     - low
     - Corrected: 19 new, 13 losing a pin, 20 gaining a load, 52 in all.
     - eco_nets.txt of the stage
   * - 59
     - The plan gave the wrong cell as the reason for keeping b00_lo's OR2.
     - low
     - The plan names input4334.
     - eco2-reach report
   * - 60
     - The stage limits the change's global routes to M2 to M4 under a
       comment that spoke of the frozen check's layers.
     - low
     - The comment and the plan state that the global routes are kept low
       and that the detailed router may detour on every signal layer.
     - eco_layers.csv of the stage
   * - 61
     - Read data bit 0 became cfg_clk's worst setup path (+34.75 ps) through
       a 30 um wire from the existing inverter of the ID select.
     - low
     - The spare inverter of b03_hi inverts the ID select beside the flops.
     - trial eco2-04 (+60.52 ps)
   * - 62
     - The stage times the new paths in the functional mode only.
     - low
     - The plan says that shift mode is left to sign-off, which times both
       modes at both corners.
     - sign-off slack and corners
   * - 63
     - The specification's section 19 described every cluster as two flops
       behind one gate, where 13 clusters hold a core_clk and a cfg_clk flop
       with a gate each.
     - low
     - Corrected.
     - document review

The review found the gate list equal to the patched RTL in every case it
worked, the reused nets of the plan with the stated functions, net1090 an
active-high copy of the register file's reset, the response port buffers
plain BUFx2 cells (no delay cells), and the new paths' hold at FF between
52 and 77 ps on eco2-03, far from the trial's +4.6 ps, because each D path
runs through the existing decoders. The two used flops stay in their chains
on cfg_clk and their gates' test enables stay on scan_en.

The bench work added these notes. The bench checks that each code holds
while its valid is low, which the specification states and AXI does not
require. An access taken in the one or two cfg edges after cfg_rst_n falls,
before the reset register acts, loads a code that the reset then clears;
the bench does not check codes in that window. The bench's register model
ignores a write whose address bits 1:0 are not zero, while the block
decodes bits 11:2 only, so the response steps use such addresses only for
refused writes and writes without strobes.

8. Review of the power recovery plan (release 1.5)
==================================================

The analysis of release 1.4's power and the plan of release 1.5 (release
1.5 power recovery: the plan) were reviewed before the first trial by a
review that took no part in them. It got the requirements, the grade's
limits, the specification, the analysis tables and the scripts that made
them, the plan, the flow stages and release 1.4's RTL and bench, and worked
the cases of the mode switch with coarse gates closed, the enables' timing
at 625 ps, reset with gates closed, the sheet loop and the status counters
at idle, a register write while the lanes are gated, the SRAM enables under
back-pressure and a late calibration row, the spare flops in shift, hold at
FF after the recovery, the drop with fewer buffers and the bench windows.
It recounted the SRAM accesses and the hold cells from the dumps and the
layouts and read the SRAM clock pins' timing on release 1.4's layout. It
ran no simulation, layout step or sign-off. The RTL patch was being written
and was read as a guide to what it must satisfy. The last column names the
run or test that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 64
     - Most free-running flops load every cycle, so their gates need new
       enables, and a wrong one changes a cycle (a timeout flag stuck high,
       a second STATUS clear lost, a period register missing a LINE_PERIOD
       write or cfg_rst_n, a lane's ready copy never rising). Sign-off
       compares release 1.5's netlist with release 1.5's RTL and cannot see
       it.
     - high
     - Every new gate keeps the rule that with its enable low the next
       state equals the value, asserted in the RTL. A lockstep check runs
       release 1.4's RTL beside release 1.5's on the bench's inputs and
       compares every output in every cycle after reset, in all twelve
       runs, and is seen to fail on a broken copy.
     - make power-bench (assertions on) and make power-lockstep with
       power-lockstep-bad
   * - 65
     - The plan said that only the reset trees' 41 flops must run every
       cycle, and cited notes that did not exist. About 208 trigger flops
       run in every bench window and the valid pipelines at full load, so
       M3 saves at most about 0.7 mW at full load and 1.1 mW at idle.
     - high
     - The notes of the RTL patch give every group with its reason, and
       the plan's reasons and estimate follow them.
     - power classes of pw-05 and pw-10 (flops by unit, free and gated)
   * - 66
     - The measures added to 2.9 mW, not 3.9 mW. The leakage goal of
       1.30 mW is below the SRAMs' own 1.547 mW, so sign-off cannot pass
       with it, and the goals mixed sign-off's power figure (82.65 mW) with
       the classes' (83.41 mW).
     - medium
     - Sum and goals corrected, each goal in the meter that checks it. The
       leakage goal stays as the release's target sets it, on the pending
       list with its cause.
     - sign-off goals of so-power-03; power classes of each trial
   * - 67
     - A coarse lane gate can only close when no beat is predicted by a
       register, so its idle saving holds with an empty map buffer, as in
       the bench's idle run, and not with a calibration row armed and
       waiting.
     - medium
     - The plan and the specification state the condition.
     - document review
   * - 68
     - Coarse gates add a gate level over the lanes, the output FIFO and
       the SRAM slot gates, which puts insertion, skew and the port
       registers' spread at risk, and the lane enable crosses about 200 um
       into a gate clocked early.
     - medium
     - The plan names these risks, and each trial's clock report and the
       flow's timing after the tree are read against them.
     - pw-02 to pw-04 (coarse gates dropped); clock report of tg-17;
       sign-off clocks and slack (so-power-03)
   * - 69
     - New gate enables take port inputs (pix_tvalid, cal_tvalid,
       out_tready), which arrive late, into gates that clock early and have
       more setup than a flop.
     - medium
     - Where a registered signal covers the port term, the enable uses it
       and the port term stays in the D logic.
     - pw-02 and pw-04 (FIFO gates dropped); sign-off slack (so-power-03)
   * - 70
     - The spare reach check expects every spare gate's enable on its
       cluster's tie-high, the documents say so, and nothing checks that
       the reset stage's inverted output is high in reset.
     - medium
     - The reach check accepts a reset-stage net of the gate's clock. The
       documents describe release 1.5's scheme. The TIEHI stays as a spare
       tie.
     - make power-reach and power-reach-bad; reset x-check and scan shift
       on pw-10's netlist (tg-17)
   * - 71
     - Spares appended in the chain's order can end a chain up to 400 um
       from the scan ports, a path timed in functional mode.
     - low
     - Each chain's spares run east, so the chain ends beside the ports.
     - scan shift of tg-17; sign-off slack (so-power-03)
   * - 72
     - With scan_en held in the routed repair, no stage after routing
       times the scan inputs' hold.
     - medium
     - A hold repair of the scan paths at their own 3 ps margin follows
       the routed repair and the recovery, and both stages report the
       worst scan input and scan enable hold at FF.
     - eco and recovery logs of pw-10; sign-off hold in shift mode
       (so-power-03)
   * - 73
     - The recovery judged flops and clock gates by their output pins,
       whose setup and hold ends lie on their inputs, and its closing
       repair dropped the SRAM hold uncertainty.
     - medium
     - Flops, gates and clock cells are left out, each swap is bounded by
       the worst slack over all of a cell's pins, and the closing repair
       takes the eco stage's SRAM uncertainty.
     - recovery log of pw-10; sign-off timing (so-power-03)
   * - 74
     - The SRAM count sampled write enable in the dump's file order, which
       split reads and writes wrongly at one beat in four.
     - low
     - The count samples before the edge: 7,144 reads and 6,128 writes,
       against 7,148 and 6,124 needed.
     - make power-analysis-1.4
   * - 75
     - The plan described one leaf buffer for each pair of SRAMs, where
       each SRAM has its own (18 to 27 ps at FF), and gave no check of the
       moved pins' slew.
     - low
     - Plan corrected; the clock report and sign-off's clocks check read
       the SRAM clock pins.
     - pw-01 (M5 dropped); clock report of tg-17; sign-off clocks
   * - 76
     - The run record of the spare kit placed most of release 1.3's 909
       routed-repair hold buffers on the scan enable tree.
     - low
     - Record corrected: 735 on scan inputs, 156 on SRAM inputs, 13 on
       other functional ends and 5 on scan enable pins.
     - document review

The review found these to hold: the classes add up in every run; the hold
cells are classed by what they reach; the SRAMs' leakage is their Liberty
value; in shift mode every coarse, fine and spare gate opens through its
test enable; the reset windows open the spare gates for enough edges; the
slot gates keep their registered enables under back-pressure and a late
calibration row; a register write reaches closed lanes through param_write;
the static drop follows the average current; and both bench windows keep
their length when the function is kept. About 0.67 mW of idle power is hold
and port buffers on the input buses, toggled by the bench's filler data
while valid is low, the same in every release.

After the candidate layout, case 66's leakage goal was restated as the same
cut of what the standard cells leak at TT, at most 0.10 mW, which the
target script holds (plan, section 4; tg-19 read 0.080 mW). The margins
after routing, raised for one port net on pw-09, were set again from the
gap between the flow's timing and sign-off's over the near-critical
endpoints (run records gp-01 and pw-11).

9. Review of the 256x128 derivative plan (release 1.6)
======================================================

The plan of release 1.6 (fayette_lin release 1.6, the 256x128 derivative:
the plan) was reviewed before the first layout trial by a review that took
no part in it. It got the requirements, the locked limits, the
specification, release 1.5's plan, records and tables, the plan with the
RTL patch, settings, spare kit and macro model, the flow scripts the plan
relies on, the kit's views of both macros, and the derivative's floorplan
and grid databases. It worked the row rotation with two macros a row under
a late calibration row and back-pressure, a register write and reset while
the map buffer is busy, shift and capture with the macros as black boxes,
the read data's reach at 625 ps at SS, hold at FF on the write buses, the
pin edges' congestion and the input pins over the macros, the clock
insertion to the macros, the drop under the M8 and M9 straps and the die
area against the 62% rule. It ran no simulation, layout step or sign-off.
A placement of the derivative had been started before the review and was
stopped after two minutes, in global placement; the review read only its
utilization figure, and no decision rests on it. The last column names the
run or test that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 77
     - The plan halved all of release 1.5's 35.38 mW of macro power. Only
       the clock pins' 33.53 mW and the 1.55 mW of leakage halve; the
       0.32 mW of switching on the read nets stays, since a beat still
       changes 256 read bits. The estimate of 17.85 mW misses the goal of
       17.7 mW, and power_mw misses by as much.
     - medium
     - The goals stand. The plan splits the figure into its parts, the
       first trial measured them (17.852 mW: 16.763, 0.316 and 0.773),
       and buffers at the read pins were tried three ways. Each met the
       macro goal and missed another, so the goal stays open.
     - runs m128-01 to m128-04, so-m128-01 and so-m128-03; tb/pending
   * - 78
     - The outline starts at 63.6% (64.1% with taps), not the
       requirements' 62%: release 1.0's rule at 62% gives 30,270.5 um2 on
       the derivative's netlist, over the slot's 29,519 um2, and no 2:1
       outline within that area starts at 62%. The floorplan check holds
       the derivative to 63.6%.
     - medium
     - The slot's area holds, as the release asks. The departure and its
       reason are stated in the plan (section 3), the settings and the
       specification (section 22.2), and listed in the README.
     - m128-check-floorplan; die_area_um2 goal of signoff-1.6
   * - 79
     - The south band holds about 5,300 um2 of cells at the placement
       density, and the lanes alone need 6,900 um2, so the output FIFO,
       the register file and the sheet alignment spill into the centre
       gap, the west end gap and channel 0, which also carries column 0's
       input register, hold cells and three spare clusters.
     - low
     - An area budget by region in the plan (section 4.3); the trials
       report cells by region. Placement put the output FIFO along the
       band and the register file in the centre gap, and the cfg_clk
       spares were moved there.
     - m128-regions on m128-01 (run record m128-01); m128-reach
   * - 80
     - The plan's text had three wrong figures: a third of the north edge
       over macros (42%, 80 pixel and 108 calibration pins), delay cells
       on the tied-high chip enable, and 128 input-register flops (256).
     - low
     - Text corrected. The port buffers of the pins over the macros land
       at the tops of the channels and the centre gap, which the trials
       check beside the macros' clock pins.
     - document review; placement of each trial

The review found these to hold: the patch changes only widths and names
in the map buffer, so the rotation, slot gates, addresses, write enables
and ready logic are release 1.5's, and record 4j+k is calibration bits
32(4j+k) and up as before; reset and register writes reach the map buffer
as before, and the ready-copy check follows the columns; the macros are in
no chain and every flop is a scan flop; the worst read route is about 110
um with about 290 ps left after the macro's 240 ps; the macros have 822
timed inputs against 876, which took 962 hold cells in release 1.5; the
macro pins sit on M4 tracks and the channels keep 10.8 um of rows; each
slot gate drives two clock pins 154 um apart; the M8 pairs reach within
0.34 um of the core's top over the macros; the spares' farthest cell is
26.5 um from a cluster.

Writing the function checks of the derivative showed these weaknesses,
which stay:

* The lockstep compares outputs only after the bench has checked the same
  edge, and the bench stops at its first mismatch, so in 6 of the 12 runs
  of a faulty map buffer the lockstep saw no difference while the bench
  failed (release 1.5's lockstep has the same limit). Cycles where both
  releases drive X on an output compare nothing (936 cycles of out_tdata
  and 3,553 of csr_rdata in the workload run).
* The bench and the lockstep see outputs only, so they cannot tell that
  records sit in the macros in the order of section 22.1 as long as writes
  and reads are permuted alike.
* The project's macro model does not corrupt its memory on an unknown
  address or write enable with ce_in high, as the kit's model does, so a
  simulation would not show that hazard.
* The ready-copy check of the top loops over a literal two columns, and
  nothing at elaboration checks that a column's word is the macro's 128
  bits; the package's SRAMS still counts lane pairs.
