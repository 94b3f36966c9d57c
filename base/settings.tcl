# ============================================================================
# settings.tcl    layout settings of release 1.3, the ECO-ready base
# ============================================================================

# Read after flow/settings.tcl and grade/settings.tcl: release 1.3 is
# release 1.2's implementation with spare cells. Only what the base adds
# stands here.

# Spare cells created after global placement (kit, clusters and reach)
set spare_kit_file     base/spare_kit.tcl

# The repair of the routed layout also repairs hold from scan_en into the
# scan enable pins, which sign-off read at +0.1 ps (shift mode, FF) when
# nothing after routing timed them. Sign-off's port budgets at FF count from
# a register that the clock reaches 12.6 ps before the mean (149.4 against
# 162.0 ps in so-base-02), so scan_en is taken 15 ps early.
set eco_scan_enable_hold  1
set eco_scan_enable_early 15.0
