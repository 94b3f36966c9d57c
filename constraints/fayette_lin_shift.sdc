# ============================================================================
# fayette_lin_shift.sdc    scan shift mode at 100 MHz
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]

# The tester drives both clock ports with the same 10 ns clock
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 1 \
    [get_ports cfg_clk]

source [file join [file dirname [info script]] fayette_lin_common.tcl]

# ----------------------------------------------------------------------------
# Port budget
# ----------------------------------------------------------------------------

# Every port has a fifth of the shift period. scan_en is timed here so that
# its tree to the scan flops and clock gate test pins is checked.
set shift_budget [expr {0.2 * $shift_period}]

# ----------------------------------------------------------------------------
# core_clk ports
# ----------------------------------------------------------------------------

set core [at_mean_arrival core_clk]
set core_inputs  [port_inputs  pix_* cal_* out_* galvo_* core_rst_n scan_*]
set core_outputs [port_outputs pix_* cal_* out_* line_* scan_*]

set_input_delay  {*}$core -max $shift_budget $core_inputs
set_input_delay  {*}$core -min 0             $core_inputs
set_output_delay {*}$core -max $shift_budget $core_outputs
set_output_delay {*}$core -min 0             $core_outputs

# ----------------------------------------------------------------------------
# cfg_clk ports
# ----------------------------------------------------------------------------

set cfg [at_mean_arrival cfg_clk]

set_input_delay  {*}$cfg -max $shift_budget [port_inputs  csr_* cfg_rst_n]
set_input_delay  {*}$cfg -min 0             [port_inputs  csr_* cfg_rst_n]
set_output_delay {*}$cfg -max $shift_budget [port_outputs csr_*]
set_output_delay {*}$cfg -min 0             [port_outputs csr_*]
