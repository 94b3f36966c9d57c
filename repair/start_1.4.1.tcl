# ============================================================================
# start_1.4.1.tcl    starting utilization of release 1.4.1
# ============================================================================

# Release 1.4.1 keeps the slot's outline, so its netlist starts at 64.7%
# there. The floorplan check holds the start to this figure.
set core_utilization   0.647
