# ============================================================================
# settings.tcl    layout settings of release 1.3, the ECO-ready base
# ============================================================================

# Read after flow/settings.tcl and grade/settings.tcl: release 1.3 is
# release 1.2's implementation with spare cells. Only what the base adds
# stands here.

# Spare cells created after global placement (kit, clusters and reach)
set spare_kit_file     base/spare_kit.tcl
