# ============================================================================
# fayette_lin_1g6_func.sdc    functional mode of the 1.6 GHz speed grade
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 625
create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk is divided from core_clk outside the block and rises with every
# other core_clk edge, so transfers between the two are timed as synchronous
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 \
    [get_ports cfg_clk]
set cfg_period [expr {2 * $core_period}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en is low in functional mode. Shift mode times the scan enable tree and
# the scan paths.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] fayette_lin_common.tcl]

# ----------------------------------------------------------------------------
# core_clk ports
# ----------------------------------------------------------------------------

set core [at_mean_arrival core_clk]

# pixel and calibration streams, north edge
set_input_delay  {*}$core -max 270 [port_inputs  pix_* cal_*]
set_input_delay  {*}$core -min   0 [port_inputs  pix_* cal_*]
set_output_delay {*}$core -max 270 [port_outputs pix_* cal_*]
set_output_delay {*}$core -min   0 [port_outputs pix_* cal_*]

# result stream, south edge
set_input_delay  {*}$core -max 300 [port_inputs  out_*]
set_input_delay  {*}$core -min   0 [port_inputs  out_*]
set_output_delay {*}$core -max 270 [port_outputs out_*]
set_output_delay {*}$core -min   0 [port_outputs out_*]

# sheet alignment, west end
set_input_delay  {*}$core -max 370 [port_inputs  galvo_*]
set_input_delay  {*}$core -min   0 [port_inputs  galvo_*]
set_output_delay {*}$core -max 370 [port_outputs line_*]
set_output_delay {*}$core -min   0 [port_outputs line_*]

# reset and scan ports, half a period
set half_core [expr {0.5 * $core_period}]
set_input_delay  {*}$core -max $half_core [port_inputs  core_rst_n scan_*]
set_input_delay  {*}$core -min 0          [port_inputs  core_rst_n scan_*]
set_output_delay {*}$core -max $half_core [port_outputs scan_*]
set_output_delay {*}$core -min 0          [port_outputs scan_*]

# ----------------------------------------------------------------------------
# cfg_clk ports
# ----------------------------------------------------------------------------

set cfg [at_mean_arrival cfg_clk]

# register bus, west end
set_input_delay  {*}$cfg -max 680 [port_inputs  csr_*]
set_input_delay  {*}$cfg -min   0 [port_inputs  csr_*]
set_output_delay {*}$cfg -max 680 [port_outputs csr_*]
set_output_delay {*}$cfg -min   0 [port_outputs csr_*]

# reset, half a period
set half_cfg [expr {0.5 * $cfg_period}]
set_input_delay  {*}$cfg -max $half_cfg [port_inputs cfg_rst_n]
set_input_delay  {*}$cfg -min 0         [port_inputs cfg_rst_n]
