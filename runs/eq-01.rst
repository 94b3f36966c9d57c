.. ============================================================================
.. eq-01.rst    release 1.5 netlist against the patched RTL
.. ============================================================================

==========================================================
eq-01: release 1.5 candidate's netlist against its RTL
==========================================================

1. What was run
===============

eq-01 is the project's own equivalence check of release 1.5, `make
power-equiv`, run in the working checkout at commit de98ff4 with
power/equiv.mk given to make as a second makefile, ahead of its include in
the release's makefile. The netlist checked is a copy of candidate pw-10's
final netlist (sha256 8a8191513e07...), placed in the run's own folder
build/power_equiv/final, so the run was made with POWER_BUILD set to
build/power_equiv, EQUIV_THREADS at 3 and make held to three cores. The
rerun on the final layout is still to come. Another netlist is checked the
same way, copied to FOLDER/final/fayette_lin.v and run with
`make power-equiv POWER_BUILD=FOLDER`.

The target builds release 1.4's sources with the power patch in the run's
folder, synthesizes them again with release 1.2's settings (53,888 cells,
14,025 registers), writes the reference from the same patched RTL and runs
the check of `make equiv` unchanged: both clocks listed, scan_en held low,
the scan outputs removed from both sides, and a budget of 3,600 s. The
layout is not rebuilt. The target stops with a message when the final
netlist is missing. The job template and the tool make include were not
changed.

2. Result
=========

The final netlist is equivalent to the patched RTL. The check ended
equivalent (exit 0), and the target printed:

::

  equiv: build/power_equiv/final/fayette_lin.v against the RTL
  power-equiv: build/power_equiv/final/fayette_lin.v passed

The proof holds under the assumptions that the check states, which are the
same as for releases 1.0 to 1.3: registers are matched by behaviour rather
than one to one, every power-up state of the netlist acts as some state of
the RTL, scan_en is held at 0, glitches on clocks and resets are not looked
for, and the twelve SRAMs are compared at their pins. The figures of the
check's report are given in the table below.

==================================  ==========  ===========
Figure                              RTL         Netlist
==================================  ==========  ===========
Flops                               14,025      14,103
Clock gates                         366         418
Compare points                      2,193       2,193
Instances left out (tap cells)      0           4,019
==================================  ==========  ===========

The compare points are the 195 outputs, 1,098 register inputs and the 900
SRAM pins. The netlist holds the 78 spare flops and 52 spare gates more
than the RTL. They feed only other spares and the scan outputs, so no
compare point rests on them. The check took 34 s in 1.2 GB, and the whole
target took 1 min 32 s from an empty folder on three cores.

Release 1.4's netlist ended undecided in the same check (run record full-15,
section 3). That result was not rerun or investigated here, so release
1.5's result says nothing about its cause.

3. Bad case
===========

`make power-equiv-bad` turns the output buffer of out_tvalid into an
inverter in a copy of the netlist. The check then runs on it against the
same reference and synthesis hints, and the target passes only if the
check ends not equivalent, not undecided. It ended not equivalent in 91 s,
with the difference at out_tvalid.

::

  equiv: build/power_equiv/cases/equiv_bad/fayette_lin.v against the RTL
  equiv: failed with exit 1, see build/power_equiv/cases/equiv_bad/equiv/...
  power-equiv-bad: the inverted out_tvalid was caught

A first form of the case wrote an empty netlist and the check refused it
(exit 3). The target reported that as a failure that was not a
difference, and the case was then fixed. The missing netlist case was run
with POWER_BUILD pointing at a folder without a final netlist:

::

  power-equiv: no build/power_equiv/cases/no_netlist/final/fayette_lin.v, make it first

4. Final layout (eq-02)
=======================

eq-02 is `make power-equiv` in the working checkout on release 1.5's final
layout, pw-11 (netlist sha256 bd59b5e6889c...), in build/power. It ended
equivalent under the same assumptions, with the same compare points and
4,019 tap cells left out.

5. What was not checked
=======================

Shift mode is not covered by the check, because scan_en is held low and the
scan outputs are removed. The chains are shifted by the scan shift target
(tg-17). Glitches on clocks and resets and the crossings between core_clk
and cfg_clk are not checked. The SRAMs are compared at their pins only.
