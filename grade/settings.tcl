# ============================================================================
# settings.tcl    layout settings of release 1.2, the 1.6 GHz speed grade
# ============================================================================

# Read after flow/settings.tcl, whose values are release 1.0's; only what the
# grade changes stands here.

# Every signal pin keeps the shape and place it has in releases 1.0 and 1.1
set slot_pins_file     grade/slot_pins.tcl

# At 1.6 GHz the top rows beside the SRAMs dropped 3.1%, 6 um from the last
# M8 pair. M8 pairs now repeat every 5.4 um, the last one over the top rows,
# and the M6 pairs that ran between them are left out.
set m6_straps          0
set m8_pitch           5.4
set m8_offset          4.1

# Repair resizes the cells along a path but leaves its end cell as it is, so
# the end cells of paths within the margin move to a faster Vt twin in two
# rounds before repair, in placement and again after the tree, where clock
# gates fed from the ports show their miss.
set place_swap_rounds  2
set cts_swap_rounds    2
