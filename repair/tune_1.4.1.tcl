# ============================================================================
# tune_1.4.1.tcl    threshold voltages of release 1.4.1
# ============================================================================

# Read after release 1.4.1's settings by the tune stage of its changed
# layout alone, so that the layout before the change keeps its inputs.

# ----------------------------------------------------------------------------
# Threshold voltages after the change
# ----------------------------------------------------------------------------

# The change met the layout's own margins, so no edit or routed repair
# follows it. Logic cells on the paths that end below 12 ps by the flow
# (lanes 4's and 5's, through RVT and LVT cells) take their SLVT twin.
# Logic cells with over 57 ps of setup slack at SS give their SLVT up,
# which takes back the change's own power; flops keep theirs, since the
# tree was balanced for their clock pins, and the scan enable tree keeps
# its cells (run record rp-13, sections 3 and 5).
set tune_clones           {}
set tune_moves            {}
set tune_routed_repair    0
set tune_scan_hold_margin 0.0
set tune_faster_ports     *
set tune_faster_margin    12.0

set tune_scan_enable_vt    ""
set tune_scan_enable_slew 250.0
set tune_setup_margin     17.0
set tune_vt_flops         0
set tune_vt_steps         {60 40}
set tune_hold_floor       8.0
