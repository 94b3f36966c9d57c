# ============================================================================
# settings_1.6.1.tcl    layout settings of release 1.6.1
# ============================================================================

# Read after release 1.6's settings. Release 1.6 placed its pins by side,
# where the placement put them, so release 1.6.1 takes every signal pin of
# release 1.6's final layout to keep its slot (run record rp-01).
set slot_pins_file     repair/slot_pins_1.6.tcl
