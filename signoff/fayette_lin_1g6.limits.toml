# ============================================================================
# fayette_lin_1g6.limits.toml    targets of the 1.6 GHz speed grade of fayette_lin
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 160000                      # ceiling, twice the planned 80,000 placed cells

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.020]     # hold, setup

[[timing.clock]]
name      = ["core_clk"]
modes     = ["func"]
period_ns = 0.625                   # 1.6 GHz speed grade (1.475 GHz base)

[[timing.clock]]
name      = ["cfg_clk"]
modes     = ["func"]
period_ns = 1.250                   # core_clk divided by two

[[timing.clock]]
name      = ["*"]
modes     = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz, both clock ports

# ----------------------------------------------------------------------------
# Port budgets, functional mode
# ----------------------------------------------------------------------------

# The neighbours keep the external delays of the 1.475 GHz grade, in ps, so
# the whole cut of the period falls inside this block.

# North edge: pixel and calibration streams
[[timing.port]]
name      = ["pix_*", "cal_*"]
modes     = ["func"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.270]

# South edge: result stream, ready from the frame packer
[[timing.port]]
name     = ["out_tready"]
modes    = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name      = ["out_*"]
modes     = ["func"]
output_ns = [0.0, 0.270]

# West end: AXI4-Lite on cfg_clk
[[timing.port]]
name      = ["csr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.680]
output_ns = [0.0, 0.680]

# West end: scan controller across the die
[[timing.port]]
name     = ["galvo_*"]
modes    = ["func"]
input_ns = [0.0, 0.370]

[[timing.port]]
name      = ["line_*"]
modes     = ["func"]
output_ns = [0.0, 0.370]

# Resets, and scan ports while in functional mode
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# ----------------------------------------------------------------------------
# Port budgets, scan shift
# ----------------------------------------------------------------------------

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# ----------------------------------------------------------------------------
# Layout and power
# ----------------------------------------------------------------------------

[routing]
top_layer        = "M7"             # M8 and M9 carry power
top_supply_layer = "M9"

# Each SRAM counts with its own Liberty power over the workload, which is
# above the 1.5 mW assumed for it. power.macro_mw would be added on top of
# that, so it is not set.
[limits]
ir_drop_pct = 3.0                   # per rail

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# One beat of eight pixels per cycle, 12.8 Gpixel/s at 1.6 GHz
[[goal]]
figure = "bench_pixels_per_cycle"
min    = 8.0

# Input beat to output beat, eight lanes, ready held high
[[goal]]
figure = "bench_latency_cycles"
max    = 20

# The speed grade drops into the same slot: the outline frozen with the RTL,
# die 414.126 x 71.280 um, core 409.806 x 66.960 um, 6:1 strip
[[goal]]
figure = "die_area_um2"
max    = 29519.0
