# ============================================================================
# start.tcl    starting utilization of release 1.3
# ============================================================================

# Release 1.3 keeps release 1.0's outline, so its netlist starts at 64.4%
# there. The floorplan check reads this beside the release's settings.
set core_utilization   0.644
