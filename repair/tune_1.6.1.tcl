# ============================================================================
# tune_1.6.1.tcl    port paths and threshold voltages of release 1.6.1
# ============================================================================

# Read after release 1.6.1's settings by the tune stage of its changed
# layout alone, so that the layout before the change keeps its inputs.

# ----------------------------------------------------------------------------
# Port paths and threshold voltages after the change
# ----------------------------------------------------------------------------

# The change's repair ends pix_tvalid's paths into the lanes' ready copies
# at 16.6 ps by the flow, and sign-off reads the path into lane 1's up to
# 5 ps lower on its own extraction, where it runs through an RVT AND2 and
# an LVT inverter. Logic cells on pix_tvalid's paths that end below 20 ps
# by the flow take their SLVT twin (run record rp-13, section 5). The
# routed repair holds the scan inputs at their own margin.
set tune_clones           {}
set tune_moves            {}
set tune_routed_repair    1
set tune_scan_hold_margin 3.5
set tune_faster_ports     {pix_tvalid}
set tune_faster_margin    20.0

# The scan enable tree takes RVT where the edges at its loads stay within
# 250 ps at SS, and SLVT cells, flops included, whose setup slack at SS
# exceeds 20 ps by a step take LVT: 3 ps more than the routed repair's
# margin, for the gap between the flow's extraction and sign-off's
set tune_scan_enable_vt    R
set tune_scan_enable_slew 250.0
set tune_setup_margin     20.0
set tune_vt_flops         1
set tune_vt_steps         {60 40 25 15 8}
set tune_hold_floor       8.0
