# ============================================================================
# route.tcl    global route, repair, detailed route and fill
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/stage_common.tcl

read_db $results_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
load_parasitics_model
set_wire_rc -clock -layer $clock_wire_layer

set reports_dir $results_dir/reports
file mkdir $reports_dir

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Without -allow_congestion an overflow stops the stage here
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -file $reports_dir/grt_congestion.rpt \
  [list global_route -congestion_iterations $route_iterations -verbose]

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Port delays count from the mean arrival on the routed clock wires
estimate_parasitics -global_routing
read_sdc $::env(SDC)
global_route -start_incremental

unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

if {$scan_enable_root_target > 0} {
  scan_enable_root_delay $scan_enable_root_target -global_routing
}

repair_timing -setup -setup_margin $route_setup_margin
repair_hold $route_hold_margin $route_scan_margin

detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage grt "global route parasitics"
write_db $results_dir/grt.odb

set setup_slack [sta::worst_slack -max]
if {$setup_slack < $route_setup_gate} {
  error [format "setup slack of %.1f ps on global routes is below %.1f ps, so detailed routing is not started" \
    $setup_slack $route_setup_gate]
}
if {[info exists ::env(GLOBAL_ONLY)] && $::env(GLOBAL_ONLY)} {
  puts "route: stopped after global routing"
  exit
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $reports_dir/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -verbose 1

set drc_file [open $reports_dir/route_drc.rpt]
set drc_count [llength [regexp -all -inline -line {^violation type:} [read $drc_file]]]
close $drc_file
set antenna_count [check_antennas -report_file $reports_dir/route_antenna.rpt]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $filler_masters
add_global_connection -net $power_net  -pin_pattern "^${power_net}\$"  -power
add_global_connection -net $ground_net -pin_pattern "^${ground_net}\$" -ground
global_connect
check_placement

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------

write_db  $results_dir/routed.odb
write_def $results_dir/routed.def

extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/routed.spef
read_routed_timing $results_dir/routed.spef
report_stage route "extracted parasitics"

set out [open $reports_dir/route_timing.rpt a]
puts $out "\nrouter violations $drc_count, antenna violations $antenna_count"
close $out
