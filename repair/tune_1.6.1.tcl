# ============================================================================
# tune_1.6.1.tcl    port paths and threshold voltages of release 1.6.1
# ============================================================================

# Read after release 1.6.1's settings by the tune stage of its changed
# layout alone, so that the layout before the change keeps its inputs.

# ----------------------------------------------------------------------------
# Port paths and threshold voltages after the change
# ----------------------------------------------------------------------------

# The change's repair ended pix_tvalid's paths into the lanes' ready copies
# at 16.3 ps by the flow, whose cells are all SLVT already, so the port
# paths keep their cells (run record rp-13, section 4). The routed repair
# holds the scan inputs at their own margin.
set tune_clones           {}
set tune_moves            {}
set tune_routed_repair    1
set tune_scan_hold_margin 3.5
set tune_faster_ports     {}
set tune_faster_margin    0.0

# Cells with over 57 ps of setup slack at SS give their SLVT up
set tune_scan_enable_vt    R
set tune_scan_enable_slew 250.0
set tune_setup_margin     17.0
set tune_vt_flops         1
set tune_vt_steps         {60 40}
set tune_hold_floor       8.0
