# ============================================================================
# fayette_lin_eco2.toml    sign-off of release 1.4, error responses in metal
# ============================================================================

include = "signoff/fayette_lin_1g6.limits.toml"
design  = "eco2/design.json"
patience = 3

# cfg_clk is core_clk divided by two outside the block, in phase
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/eco2/synth/fayette_lin.v"
def   = "build/eco2/final/fayette_lin.def"
gds   = "build/eco2/final/fayette_lin.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fayette_lin_1g6_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fayette_lin_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's model ORs a write into the old word; this model replaces the word.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan; the 16 chains, spare flops included, are stitched after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Full load: the workload run's steady window of back-to-back rows
[power]
workload = "test=workload,period_ns=0.625"
from_ns  = "steady_from_ns"
to_ns    = "steady_to_ns"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "the register bus answers OKAY or SLVERR only, so bit 0 of each response is 0"

[[allow]]
what   = "unread_input"
names  = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "registers are 32-bit words at aligned addresses, so the byte offset is not decoded"

# ----------------------------------------------------------------------------
# Metal-only change of release 1.3
# ----------------------------------------------------------------------------

# Release 1.3's final layout, rebuilt by make and checked against its record.
# Every cell, fill included, stays what and where it is. The change may use
# the block's signal layers, M1 to M7 with vias V1 to V6, on which its nets
# reach the spares' pins and the router detours; the layers listed below,
# the power mesh on M8 and M9 and its vias, must not change.
[frozen]
start  = "build/fayette_lin_base/final/fayette_lin.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the error responses and the new ID are wired through spare cells of release 1.3 in metal and vias alone"

# ----------------------------------------------------------------------------
# Goals of the change
# ----------------------------------------------------------------------------

# No cell may change. The connection list touches 52 nets: 19 new ones, 13
# that lose a pin to the change and 20 that gain a load. The router may move
# a few neighbouring wires to make way, so 8 more are allowed.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 60
