# ============================================================================
# eco.tcl    last timing repair on the routed layout
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/stage_common.tcl

read_db $results_dir/routed.odb
load_parasitics_model
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports_dir $results_dir/reports
file mkdir $reports_dir

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/eco_in.spef
read_routed_timing $results_dir/eco_in.spef

# The functional constraints hold scan_en at 0, so its tree into the scan
# enable pins is timed nowhere after routing. Freed here for hold alone, it
# is repaired with the rest, arriving early by the offset of sign-off's
# reference register at FF.
if {$eco_scan_enable_hold} {
  unset_case_analysis [get_ports $scan_enable_port]
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$eco_scan_enable_early}] \
    [get_ports $scan_enable_port]
  set_false_path -setup -from [get_ports $scan_enable_port]
}

set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
puts [format "eco: routed layout, setup %.2f ps, hold %.2f ps" $setup_before $hold_before]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Sign-off's extraction reads hold at the SRAM data pins several ps below
# this one, so the SRAM clock pins carry more hold uncertainty in the repair
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend sram_clock_pins [get_pins [$inst getName]/$sram_clock_pin]
  }
}
set_clock_uncertainty -hold $eco_sram_hold_uncertainty $sram_clock_pins

# Fillers are taken out so that new cells find sites, and put back after
if {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin} {
  if {[info procs tool_routed_repair] eq ""} {
    error "eco: the place-and-route tool has no repair of a routed layout in its hooks"
  }
  remove_fillers
  # Release 1.5: the scan inputs keep their own margin in a pass of their
  # own below, so the functional margin does not pad them
  if {$eco_scan_hold_margin > 0} {
    set_false_path -hold -to [get_pins -hierarchical */SI]
  }
  tool_routed_repair $eco_setup_margin $eco_hold_margin
  if {$eco_scan_hold_margin > 0} {
    unset_path_exceptions -hold -to [get_pins -hierarchical */SI]
  }
  filler_placement $filler_masters
  add_global_connection -net $power_net  -pin_pattern "^${power_net}\$"  -power
  add_global_connection -net $ground_net -pin_pattern "^${ground_net}\$" -ground
  global_connect
  check_placement
} else {
  puts "eco: margins met, nothing repaired"
}

if {$eco_scan_hold_margin > 0} {
  remove_fillers
  routed_scan_hold_repair $eco_setup_margin $eco_scan_hold_margin
  filler_placement $filler_masters
  global_connect
  check_placement
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $results_dir/eco.odb
write_def $results_dir/eco.def

extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/eco.spef
read_routed_timing $results_dir/eco.spef
report_stage eco "extracted parasitics"
