# ============================================================================
# settings.tcl    layout settings of release 1.5, power recovery
# ============================================================================

# Read after flow/settings.tcl, grade/settings.tcl and base/settings.tcl:
# release 1.5 is a new layout of release 1.4's RTL with the power patch, in
# release 1.2's slot and with release 1.3's spare kit.

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# Spare gates open in reset and in shift only, from the last stage of each
# clock's reset tree, and the spare flops close their chains
set spare_gate_enable  reset
set spare_reset_stages {
  core_clk {^u_core_reset\.g_levels\.level_q\[1\]\[[0-9]+\]}
  cfg_clk  {^u_cfg_reset\.g_levels\.level_q\[0\]}
}
set spare_flops_last   1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Sign-off times the scan enable from a register that the clock reaches
# 12.6 ps before the mean, so every hold repair takes scan_en 15 ps early,
# and delay cells at its root give its ends 40 ps at FF on global routes. The
# routed repair then keeps scan_en held.
set scan_enable_root_target 40.0
set scan_enable_early       15.0
set eco_scan_enable_hold    0
set eco_scan_enable_early   0.0

# ----------------------------------------------------------------------------
# Routed repairs and recovery
# ----------------------------------------------------------------------------

# Port loads count only with the parasitics read after the constraints
set spef_after_sdc 1

# The scan paths keep the route stage's scan margin after routing, in a hold
# repair of their own, rather than the functional 8 ps
set eco_scan_hold_margin 3.0

# After the Vt recovery, cells whose slack allows take the next smaller
# drive, and their nets are routed again (run pw-09). A smaller drive stays
# only below 150 ps of output slew, under half the Liberty limit, where the
# extractions agree and repair_design leaves it alone.
set recover_downsize   1
set recover_slew_limit 150.0

# Swaps on paths that the new routes took below the margin are taken back
set recover_take_back_rounds 2

# On pw-10, over the 2,943 endpoints within 30 ps of the flow's worst, the
# flow's extraction read slack at most 2.2 ps above sign-off's (99% of them
# below it), but for one spare flop's scan input at +15.2 ps (run gp-01),
# which sign-off reads at +23.5 ps. The routed repair and the recovery keep
# 15 ps and that 2 ps.
set eco_setup_margin     17.0
set recover_setup_margin 17.0
