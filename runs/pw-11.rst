.. ============================================================================
.. pw-11.rst    release 1.5 final layout: repair margins at their cause
.. ============================================================================

==================================================================
Runs pw-11, tg-18, so-power-04 and so-power-05: release 1.5
==================================================================

1. Runs
=======

pw-11 is `make power-views` in the working checkout with the flow of
commit aa7c2d1: pw-10 with the changes that run record gp-01 derives.
The routed stages read the parasitics after the constraints, the recovery
leaves port buffers and cells on no timed path alone, keeps a smaller drive
only under 150 ps of output slew, and takes back the swaps that the new
routes take below its margin, and both margins after routing are 17 ps
(21 and 23 ps in pw-10). tg-18 is `make check-targets-power` on pw-11,
and so-power-04 is sign-off's timing group on it (`--only timing`). Three
trials came first, each from the floorplan at eight threads.

=======  ==============================================================  =========================
Run      Change against pw-10                                            Outcome
=======  ==============================================================  =========================
pw-11a   every port buffer held at BUFx3 from the tree on, and no setup  47.09 mW, idle 10.4%
         from scan_en while it is freed for hold repair
pw-11b   pw-11a without the held port buffers                             stopped in the recovery
pw-11c   pw-11b with the recovery's two faults fixed                      47.11 mW, 0.101 mW leakage
pw-11    pw-11c with setup from scan_en timed as in pw-10                 see section 3
=======  ==============================================================  =========================

Holding the port buffers cost 1,112 more hold cells at the tree stage
(2,626 against 1,514), since hold repair had used the port buffers
themselves as delay cells. The scan enable's hold repair then missed by
65 ps, and the setup repair that followed it worked on the paths from
scan_en, which no mode times, down to -1,340 ps. Setting those paths false
stopped that, but moved the tree stage's hold repair and every later stage
off pw-10's course. pw-11c's route stage upsized 751 more flops than
pw-10's (SDFHx2 and SDFHx4 from 588 to 1,339), which cost 0.6 mW in the
flops' clock pins and data and took standard-cell leakage to 0.101 mW.
pw-11 keeps pw-10's first stages: its database after routing equals
pw-10's. pw-11b stopped at an extraction with open nets, because the
recovery took back a Vt swap on a cell that it had also sized down, without
routing it again. In pw-11c and pw-11 such a cell goes back with the sizes.

2. Layout
=========

The flow's worst setup at SS and hold at FF by stage are below, in ps. The
stages up to detailed routing are pw-10's.

================================  ======  =====  ======  =====
Stage                             pw-10          pw-11
--------------------------------  -------------  -------------
\                                 Setup   Hold   Setup   Hold
================================  ======  =====  ======  =====
Detailed route                    +11.0   +1.6   +11.0   +1.6
Routed repair                     +22.6   +3.1   +18.6   +3.2
Recovery, before its repairs      +8.4    -1.0   +17.1   -0.8
Recovery, after its repairs       +21.8   +3.2   +17.4   +3.1
Final                             +21.6   +3.2   +16.2   +3.1
================================  ======  =====  ======  =====

The recovery put 10,297 cells on slower twins and 1,351 on smaller drives
(pw-10: 9,608 and 3,555). Setup stayed above the margin through every
step, so each downsizing taken back (2,280 over the five steps, a cell
counted once in each step that tried it) went back for its slew. Cells on
no timed path, the scan enable tree among them, were left alone. After the
new routes the first round took 1 twin back, at +16.8 ps, and the routed
repair after it added 18 hold cells
and no other buffer (pw-10: 127 buffers for 292 slew violations, which sat
on the scan enable tree). The layout holds 2,176 hold cells and 61,284
cells.

3. Power by class (tg-18)
=========================

Every target script passed. Full load is 46.256 mW of standard cells
(pw-10: 46.243, release 1.4: 48.014, -3.7%), one beat in four 16.275 mW
(35.2%) and idle 4.558 mW (9.9%, within the 10% target that the target
script now holds). Standard-cell leakage is 0.080 mW (goal 0.10 mW,
pw-10: 0.083), SLVT 7.4% of the cells (pw-10: 8.1%). The classes moved as
follows, in mW at full load.

======================================  ======  ======  ======
Class                                   pw-10   pw-11   Change
======================================  ======  ======  ======
Logic, lanes                            12.408  12.367  -0.041
Logic, other units                      1.276   1.324   +0.048
Flop clock pins, gated                  9.415   9.405   -0.010
Repair and port buffers                 1.966   1.970   +0.004
Hold cells, SRAM inputs                 1.015   1.028   +0.013
Clock tree below the gates              7.233   7.234   +0.001
Every other class                       12.929  12.928  -0.001
Standard cells                          46.242  46.256  +0.014
======================================  ======  ======  ======

Full-load power did not move. The 4 ps of margin that the repairs no longer
keep went to slower twins (689 more), and the downsizings that the slew
limit and the scan enable tree took away had saved little at full load:
the 110 buffers that undid them in pw-10 sat on the scan enable tree, which
does not switch in the functional mode. The repair and port buffers are
those of pw-10's first stages, 4,535 against 4,546, since they come from
placement and the tree stage (run record gp-01, section 4).

4. Sign-off timing (so-power-04) and the gap (gp-02)
====================================================

so-power-04 ran sign-off's timing group on pw-11 in the working checkout
(`--only timing`, SIGNOFF PARTIAL): every slack, clock, electrical, SDC and
corner check passed. Setup is +19.0 ps at SS in the functional mode and
+6,062 ps in shift, hold +2.1 ps at FF (pw-10: +20.3 and +1.8). gp-02
(`make power-endpoint-gap` against so-power-04) gave:

::

  sign-off's worst 100: 100 endpoints, gap median -3.38 ps, 99% at or below +1.52 ps,
    largest +1.52 ps, smallest -7.00 ps
  flow within 30 ps of its worst (+16.16 ps): 2676 endpoints, gap median -4.81 ps,
    99% at or below +0.11 ps, largest +5.52 ps, smallest -32.74 ps

On sign-off's worst 100 endpoints the flow now reads at most 1.5 ps above
sign-off (pw-10: 15.2 ps, on one spare flop's scan input). The largest gap
near the flow's worst, +5.5 ps, is on a lane's root path (g_lane[0] root[1],
+26.8 ps at sign-off), inside the functional logic rather than at a port.

5. Other checks on pw-11
========================

eq-02, the project's own equivalence check of pw-11's final netlist
against the patched RTL, ended equivalent (run record eq-01). ia-02,
`make power-idle-armed` on pw-11, gave 5.18 mW of standard cells (11.2% of
full load) with one calibration row armed and no pixel beat, against
4.55 mW with the map buffer empty in the same testbench (integration
datasheet, section 16.3).

6. Release run (so-power-05, tg-19)
===================================

so-power-05 is `make signoff-1.5 SIGNOFF_FLAGS=--record` on a fresh clone
of commit 83fc136 with an empty build folder, in 65 minutes. It
synthesized and laid out release 1.5 again, matched releases 1.0 to 1.5 to
their 30 fingerprints (pw-11's layout among them), ran the whole sign-off
and then the target scripts (tg-19, every figure equal to tg-18's). It
wrote the figures of fayette_lin_power to runs/signoff.csv, and its
verdict is below.

::

  OPEN  goals        4 of 6 items passed, 0 s
        fail power_mw: 80.924 (at most 77.8) [open: ...]
        fail standard_cell_power_mw: 45.546 (at most 42.5) [open: ...]
  SIGNOFF OPEN fayette_lin_power (not signed off): 28 passed; open: goals;
    not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, among them lock, frozen, design, equiv, rtl,
bench (16 of 16), coverage (99.0% of lines, 97.6% of branches), mutants
(100% and 100%), gatesim (24 of 24), constrained, crossings, clocks, slack,
IR and DRC. Setup is +19.0 ps at SS (func) and +6,062 ps in shift, hold
+2.1 ps at FF, skew 38.2 ps and port skew 20.1 ps, the drop 1.40%
(9.8 mV), 53,876 cells synthesized and 61,284 placed. Sign-off's leakage
is 1.627 mW, 1.547 mW of it the SRAMs', and standard-cell leakage 0.080 mW
meets the restated goal in the target script. The integration tables of
release 1.5 (doc/integration_tables_power.rst) were written from pw-11,
tg-19 and so-power-05 in the same clone.

7. Not checked
==============

Shift-mode setup and hold at FF were not compared by endpoint. Sign-off's
DRC ran on 68 of the die's 336 windows.
