# ============================================================================
# settings.tcl    layout settings of release 1.6, the 256x128 derivative
# ============================================================================

# Read after flow/settings.tcl, grade/settings.tcl, base/settings.tcl and
# power/settings.tcl: release 1.6 is release 1.5's RTL with the map buffer in
# six fakeram_256x128, laid out anew in a 2:1 outline with release 1.5's
# power settings and release 1.3's spare kit scaled to it. The plan (m128/
# README.rst) gives the reasons.

# ----------------------------------------------------------------------------
# Macro
# ----------------------------------------------------------------------------

set sram_master  fakeram_256x128
set macro_lefs   [list $platform_dir/lef/$sram_master.lef]
set macro_libs   [list $platform_dir/lib/NLDM/$sram_master.lib]

# ----------------------------------------------------------------------------
# Outline (plan section 3)
# ----------------------------------------------------------------------------

# Release 1.0's rule at 62% gives a die of 245.862 x 123.120 um (30,270.5
# um2) on the derivative's netlist, over the slot's 29,519 um2, so the core
# is the widest 2:1 one on the 2.16 um step within that area: die 244.026 x
# 120.960 um (29,517.4 um2), 63.6% at the start. Frozen with the RTL.
set core_aspect        2.0
set frozen_core        {239.706 116.640}

# Starting utilization of the frozen outline, which the floorplan check
# holds. It departs from the requirements' 62%, since no 2:1 outline within
# the slot's 29,519 um2 starts there.
set core_utilization   0.636

# A new outline, so the pins are placed by side as in release 1.0, not
# taken from release 1.2's slot
set slot_pins_file     ""

# ----------------------------------------------------------------------------
# SRAM row (plan section 4)
# ----------------------------------------------------------------------------

# Two tiles, one a map column: in each, slot 0 and slot 1 face each other
# over a channel and slot 2 stands back to back with slot 1, its pins facing
# the centre gap and the other tile's slot 2. The macros stand 84 um tall,
# flush with the north edge under the calibration pins of their column.
set sram_slots         3
set sram_pairs         2
set sram_width         16.72
set sram_height        84.00

# The read pins drive their loads themselves. Their nets averaged 3.24 fF
# (run m128-01), and their switching keeps the macros at 17.85 mW against the
# goal of 17.7 mW. Buffers at the pins met that goal but cost more than they
# took off the macros: 0.52 mW for 0.23 mW on all 768 pins (m128-02), 0.43
# mW on the 525 whose loads lie beyond 6 um (m128-03) and 0.32 mW with
# HB1xp67 there (m128-04), which took full-load cell power or idle over
# their goals. The goal is left open (run record m128-01).
set sram_read_buffer    ""

# ----------------------------------------------------------------------------
# Spares (plan section 6)
# ----------------------------------------------------------------------------

set spare_kit_file     m128/spare_kit.tcl
