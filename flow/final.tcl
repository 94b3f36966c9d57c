# ============================================================================
# final.tcl    checks, extraction and the final database
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/stage_common.tcl

read_db $results_dir/[expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "eco"}].odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
load_parasitics_model

set reports_dir $results_dir/reports
set final_dir   $results_dir/final
file mkdir $reports_dir $final_dir

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db  $final_dir/$top_module.odb
write_def $final_dir/$top_module.def

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -report_file_name $reports_dir/final_placement.rpt
set antenna_count [check_antennas -report_file $reports_dir/final_antenna.rpt]

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/$top_module.spef
read_routed_timing $final_dir/$top_module.spef
report_stage final "extracted parasitics"

set out [open $reports_dir/final_timing.rpt a]
puts $out "\nantenna violations $antenna_count"
close $out

# Physical cells carry no logic, so the netlist leaves them out
write_verilog -remove_cells $filler_masters $final_dir/$top_module.v
