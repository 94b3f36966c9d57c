# ============================================================================
# fayette_lin_base_trial.toml    metal-only trial on the base
# ============================================================================

include = "signoff/fayette_lin_1g6.limits.toml"
design  = "grade/design.json"
patience = 3

# cfg_clk is core_clk divided by two outside the block, in phase
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/fayette_lin_base/synth/fayette_lin.v"
def   = "build/fayette_lin_base/trial/fayette_lin.def"
gds   = "build/fayette_lin_base/trial/fayette_lin.gds"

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
names  = ["csr_bresp", "csr_rresp"]
reason = "every register bus response is OKAY, as the interface specification states"

[[allow]]
what   = "unread_input"
names  = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "registers are 32-bit words at aligned addresses, so the byte offset is not decoded"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# Only wires and vias may differ from the routed base: every cell, fill
# included, stays what and where it is
[frozen]
start  = "build/fayette_lin_base/final/fayette_lin.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "the trial connects spare cells of the base in metal and vias alone"
