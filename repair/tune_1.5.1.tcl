# ============================================================================
# tune_1.5.1.tcl    port paths and threshold voltages of release 1.5.1
# ============================================================================

# Read after release 1.5.1's settings by the tune stage of its changed
# layout alone, so that the layout before the change keeps its inputs.

# ----------------------------------------------------------------------------
# Port paths and threshold voltages after the change
# ----------------------------------------------------------------------------

# out_tready reaches the output FIFO's 24 clock gates from one input buffer
# by the south edge, through gates beside it and buffers that drive wires of
# about 45 um to the gates. The AOI that feeds entries 1, 15, 18 and 19
# drove four loads at a 44 ps slew, and entry 3 went through a second
# buffer. A clone of the AOI takes two of its loads, entry 3's AOI moves to
# the input buffer, and two loads with over 30 ps in hand move behind the
# buffer it left, which keeps the input buffer at eight loads (run record
# rp-13, section 3). The names are those of rp-10's layout.
set tune_clones {
  remap8947 {remap8456/A rebuffer4682/A}
}
set tune_moves {
  remap8562/A1            input4118/Y
  remap3534/A1            rebuffer8525/Y
  u_output_fifo._07572_/C rebuffer8525/Y
}
set tune_routed_repair    1
set tune_scan_hold_margin 3.5

# The scan enable tree takes RVT where the edges at its loads stay within
# 250 ps at SS, else LVT or SLVT (sign-off allows 320 ps), and SLVT cells
# whose setup slack at SS exceeds the routed repair's margin by a step take
# LVT, flops included
set tune_scan_enable_vt    R
set tune_scan_enable_slew 250.0
set tune_setup_margin   17.0
set tune_vt_flops       1
set tune_vt_steps       {60 40 25 15 8}
set tune_hold_floor     8.0

# The port paths keep their thresholds
set tune_faster_ports  {}
set tune_faster_margin 0.0
