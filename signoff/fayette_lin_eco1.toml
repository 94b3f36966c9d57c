# ============================================================================
# fayette_lin_eco1.toml    sign-off of release 1.1, the ECO on release 1.0
# ============================================================================

include = "signoff/fayette_lin.limits.toml"
design  = "eco/design.json"
patience = 3

# cfg_clk is core_clk divided by two outside the block, in phase
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/eco1/synth/fayette_lin.v"
def   = "build/eco1/final/fayette_lin.def"
gds   = "build/eco1/final/fayette_lin.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fayette_lin_func.sdc"]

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
reason = "scan flops are swapped in and the 16 chains stitched after the floorplan"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Full load: the workload run's steady window of back-to-back rows
[power]
workload = "test=workload"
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
# Frozen release 1.0
# ----------------------------------------------------------------------------

# Release 1.0's final layout, rebuilt by make and checked against the
# release record, is the start of the change
[frozen]
start  = "build/fayette_lin/final/fayette_lin.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """The removed cells are release 1.0 gates and buffers that drove only the \
old next-state logic of the changed registers (read data, position valid bits), \
swept once that logic was replaced. The added cells are the release 1.1 registers \
(timeout fields, row counts, timeout event, status bit, counter, clear strobe) \
and the row-count clock gate of each head, which join the clock tree as sinks."""
# except list: written by eco/frozen_except.py from the ECO's own logs
except = [
  "rebuffer3118",
  "rebuffer6923",
  "u_csr_regs.u_axi._0951_",
  "u_csr_regs.u_axi._0952_",
  "u_csr_regs.u_axi._0956_",
  "u_csr_regs.u_axi._0957_",
  "u_csr_regs.u_axi._0958_",
  "u_csr_regs.u_axi._1072_",
  "u_csr_regs.u_axi._1073_",
  "u_csr_regs.u_axi._1074_",
  "u_csr_regs.u_axi._1107_",
  "u_csr_regs.u_axi._1108_",
  "u_csr_regs.u_axi._1109_",
  "u_csr_regs.u_axi._1142_",
  "u_csr_regs.u_axi._1143_",
  "u_csr_regs.u_axi._1144_",
  "u_csr_regs.u_axi._1145_",
  "u_csr_regs.u_axi._1178_",
  "u_csr_regs.u_axi._1179_",
  "u_csr_regs.u_axi._1180_",
  "u_csr_regs.u_axi._1182_",
  "u_csr_regs.u_axi._1183_",
  "u_csr_regs.u_axi._1184_",
  "u_csr_regs.u_axi._1217_",
  "u_csr_regs.u_axi._1218_",
  "u_csr_regs.u_axi._1251_",
  "u_csr_regs.u_axi._1252_",
  "u_csr_regs.u_axi._1253_",
  "u_csr_regs.u_axi._1254_",
  "u_csr_regs.u_axi._1279_",
  "u_csr_regs.u_axi._1280_",
  "u_csr_regs.u_axi._1318_",
  "u_csr_regs.u_axi._1319_",
  "u_csr_regs.u_axi._1320_",
  "u_csr_regs.u_axi._1321_",
  "u_csr_regs.u_axi._1356_",
  "u_csr_regs.u_axi._1357_",
  "u_csr_regs.u_axi._1383_",
  "u_csr_regs.u_axi._1384_",
  "u_csr_regs.u_axi._1385_",
  "u_csr_regs.u_axi._1421_",
  "u_csr_regs.u_axi._1422_",
  "u_csr_regs.u_axi._1423_",
  "u_csr_regs.u_axi._1443_",
  "u_csr_regs.u_axi._1444_",
  "u_csr_regs.u_axi._1445_",
  "u_csr_regs.u_axi._1462_",
  "u_csr_regs.u_axi._1463_",
  "u_csr_regs.u_axi._1464_",
  "u_csr_regs.u_axi._1485_",
  "u_csr_regs.u_axi._1486_",
  "u_csr_regs.u_axi._1487_",
  "u_csr_regs.u_axi._1507_",
  "u_csr_regs.u_axi._1509_",
  "u_csr_regs.u_axi._1510_",
  "u_sheet_align._2907_",
  "u_sheet_align._2908_",
  "u_sheet_align._2909_",
  "u_sheet_align._2910_",
  "u_sheet_align._2911_",
  "u_sheet_align._2912_",
  "u_sheet_align._2913_",
  "u_sheet_align._2914_",
  "u_csr_regs.g_head[0].timeout_q[0]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[0].timeout_q[1]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[0].timeout_q[2]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[0].timeout_q[3]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[0].u_timeout_gate.u_icg",
  "u_csr_regs.g_head[1].timeout_q[0]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[1].timeout_q[1]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[1].timeout_q[2]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[1].timeout_q[3]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[1].u_timeout_gate.u_icg",
  "u_csr_regs.g_head[2].timeout_q[0]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[2].timeout_q[1]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[2].timeout_q[2]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[2].timeout_q[3]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[2].u_timeout_gate.u_icg",
  "u_csr_regs.g_head[3].timeout_q[0]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[3].timeout_q[1]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[3].timeout_q[2]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[3].timeout_q[3]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[3].u_timeout_gate.u_icg",
  "u_csr_regs.g_head[4].timeout_q[0]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[4].timeout_q[1]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[4].timeout_q[2]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[4].timeout_q[3]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[4].u_timeout_gate.u_icg",
  "u_csr_regs.g_head[5].timeout_q[0]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[5].timeout_q[1]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[5].timeout_q[2]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[5].timeout_q[3]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[5].u_timeout_gate.u_icg",
  "u_csr_regs.g_head[6].timeout_q[0]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[6].timeout_q[1]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[6].timeout_q[2]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[6].timeout_q[3]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[6].u_timeout_gate.u_icg",
  "u_csr_regs.g_head[7].timeout_q[0]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[7].timeout_q[1]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[7].timeout_q[2]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[7].timeout_q[3]$_SDFFE_PP0P_",
  "u_csr_regs.g_head[7].u_timeout_gate.u_icg",
  "u_csr_regs.status_clear[4]$_SDFF_PP0_",
  "u_sheet_align.g_count[0].count_q[0]$_DFF_P_",
  "u_sheet_align.g_count[0].count_q[1]$_DFF_P_",
  "u_sheet_align.g_count[0].count_q[2]$_DFF_P_",
  "u_sheet_align.g_count[0].count_q[3]$_DFF_P_",
  "u_sheet_align.g_count[0].u_count_gate.u_icg",
  "u_sheet_align.g_count[1].count_q[0]$_DFF_P_",
  "u_sheet_align.g_count[1].count_q[1]$_DFF_P_",
  "u_sheet_align.g_count[1].count_q[2]$_DFF_P_",
  "u_sheet_align.g_count[1].count_q[3]$_DFF_P_",
  "u_sheet_align.g_count[1].u_count_gate.u_icg",
  "u_sheet_align.g_count[2].count_q[0]$_DFF_P_",
  "u_sheet_align.g_count[2].count_q[1]$_DFF_P_",
  "u_sheet_align.g_count[2].count_q[2]$_DFF_P_",
  "u_sheet_align.g_count[2].count_q[3]$_DFF_P_",
  "u_sheet_align.g_count[2].u_count_gate.u_icg",
  "u_sheet_align.g_count[3].count_q[0]$_DFF_P_",
  "u_sheet_align.g_count[3].count_q[1]$_DFF_P_",
  "u_sheet_align.g_count[3].count_q[2]$_DFF_P_",
  "u_sheet_align.g_count[3].count_q[3]$_DFF_P_",
  "u_sheet_align.g_count[3].u_count_gate.u_icg",
  "u_sheet_align.g_count[4].count_q[0]$_DFF_P_",
  "u_sheet_align.g_count[4].count_q[1]$_DFF_P_",
  "u_sheet_align.g_count[4].count_q[2]$_DFF_P_",
  "u_sheet_align.g_count[4].count_q[3]$_DFF_P_",
  "u_sheet_align.g_count[4].u_count_gate.u_icg",
  "u_sheet_align.g_count[5].count_q[0]$_DFF_P_",
  "u_sheet_align.g_count[5].count_q[1]$_DFF_P_",
  "u_sheet_align.g_count[5].count_q[2]$_DFF_P_",
  "u_sheet_align.g_count[5].count_q[3]$_DFF_P_",
  "u_sheet_align.g_count[5].u_count_gate.u_icg",
  "u_sheet_align.g_count[6].count_q[0]$_DFF_P_",
  "u_sheet_align.g_count[6].count_q[1]$_DFF_P_",
  "u_sheet_align.g_count[6].count_q[2]$_DFF_P_",
  "u_sheet_align.g_count[6].count_q[3]$_DFF_P_",
  "u_sheet_align.g_count[6].u_count_gate.u_icg",
  "u_sheet_align.g_count[7].count_q[0]$_DFF_P_",
  "u_sheet_align.g_count[7].count_q[1]$_DFF_P_",
  "u_sheet_align.g_count[7].count_q[2]$_DFF_P_",
  "u_sheet_align.g_count[7].count_q[3]$_DFF_P_",
  "u_sheet_align.g_count[7].u_count_gate.u_icg",
  "u_sheet_align.galvo_timeout$_DFF_P_",
  "u_status_counters.clear_seen_q[4]$_DFF_P_",
  "u_status_counters.count_q[4][0]$_DFFE_PP_",
  "u_status_counters.count_q[4][10]$_DFFE_PP_",
  "u_status_counters.count_q[4][11]$_DFFE_PP_",
  "u_status_counters.count_q[4][12]$_DFFE_PP_",
  "u_status_counters.count_q[4][13]$_DFFE_PP_",
  "u_status_counters.count_q[4][14]$_DFFE_PP_",
  "u_status_counters.count_q[4][15]$_DFFE_PP_",
  "u_status_counters.count_q[4][1]$_DFFE_PP_",
  "u_status_counters.count_q[4][2]$_DFFE_PP_",
  "u_status_counters.count_q[4][3]$_DFFE_PP_",
  "u_status_counters.count_q[4][4]$_DFFE_PP_",
  "u_status_counters.count_q[4][5]$_DFFE_PP_",
  "u_status_counters.count_q[4][6]$_DFFE_PP_",
  "u_status_counters.count_q[4][7]$_DFFE_PP_",
  "u_status_counters.count_q[4][8]$_DFFE_PP_",
  "u_status_counters.count_q[4][9]$_DFFE_PP_",
  "u_status_counters.status[4]$_DFFE_PP_",
]
# end of except list

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------

# Set from the netlist comparison of the patch (519 cells to copy or add, 63
# to sweep) before the release run, with room for the buffers of the timing
# repair and for neighbouring wires that the router moves. Trial eco1-06 gave
# 578 cells added, 63 removed, none moved and 1,238 nets rerouted.
[[goal]]
figure = "cells_added"
max    = 650

[[goal]]
figure = "cells_removed"
max    = 70

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1400
