# ============================================================================
# fayette_lin_151.toml    sign-off of release 1.5.1, rows repaired
# ============================================================================

include = "signoff/fayette_lin_1g6.limits.toml"
design  = "repair/design_1.5.1.json"
patience = 3

# cfg_clk is core_clk divided by two outside the block, in phase
related_clocks = [["core_clk", "cfg_clk"]]

# A trial in another folder is judged with -D layout=FOLDER
[vars]
layout = "build/r151e"

[files]
synth = "$layout/synth/fayette_lin.v"
def   = "$layout/final/fayette_lin.def"
gds   = "$layout/final/fayette_lin.gds"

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
reason = "scan flops are swapped in after the floorplan; the 16 chains are stitched after global placement, each closed by its spare flops"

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
# Slot of release 1.5
# ----------------------------------------------------------------------------

# Release 1.5.1 is a new layout, so only the slot is kept: release 1.5's
# final layout, rebuilt by make and checked against its record
[frozen]
start  = "build/power/final/fayette_lin.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5.1 drops into the slot of release 1.5, with the same outline and pins"

# ----------------------------------------------------------------------------
# Goals of release 1.5, kept
# ----------------------------------------------------------------------------

# Release 1.4 read 82.65 mW here, 47.26 mW of it in standard cells. The
# goals take those cells 10% lower (42.5 mW) and add the SRAMs' 35.38 mW.
[[goal]]
figure = "power_mw"
max    = 77.8

[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 42.5

# No goal on leakage_power_mw: that figure holds the twelve SRAMs' own
# 1.547 mW, which no layout moves. The goal of 0.10 mW at TT on the standard
# cells (release 1.4: 0.131 mW) is held by check-targets-power from the
# power classes (power-leakage, plan section 4).

# The recovery spends slack where it is spare, not the closure's margin
[[goal]]
figure = "setup_slack_ns"
min    = 0.015
