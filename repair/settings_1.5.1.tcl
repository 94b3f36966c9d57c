# ============================================================================
# settings_1.5.1.tcl    layout settings of release 1.5.1
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Release 1.5.1 keeps the slot's outline, so its netlist starts at 64.9%
# there. The floorplan check holds the start to this figure.
set core_utilization   0.649

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The repair's registers move the chains' bands by height, and a band whose
# only spares stood at the west end ran its chain's end 400 um from the scan
# ports (run record rp-01). Such spares join a band that ends east.
set spare_chains_east  1
