# ============================================================================
# place.tcl    placement, scan stitching and timing repair
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/stage_common.tcl

read_db $results_dir/pdn.odb
read_sdc $::env(SDC)
load_parasitics_model

set reports_dir $results_dir/reports
file mkdir $reports_dir

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------

# A release that repairs an earlier layout starts from its registers and
# clock gates, and the other cells are placed among them
if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
  source $flow_dir/place_seed.tcl
  seed_placement $::env(PLACE_SEED)
  global_placement -timing_driven -incremental -density $place_density
} else {
  global_placement -timing_driven -density $place_density
}

# Spare cells of the release's kit join before the chains are stitched
if {$spare_kit_file ne ""} {
  source $flow_dir/spares.tcl
}

if {$sram_read_buffer ne ""} {
  buffer_sram_reads
}

source $flow_dir/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Design repair and legal placement
# ----------------------------------------------------------------------------

# Case analysis in the functional SDC holds scan_en and keeps its net from
# being buffered, so it is lifted while the design is repaired
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

detailed_placement
if {$spare_kit_file ne ""} {
  fix_spares
}

# ----------------------------------------------------------------------------
# Timing repair at SS and FF
# ----------------------------------------------------------------------------

estimate_parasitics -placement
for {set round 1} {$round <= $place_swap_rounds} {incr round} {
  swap_ends_by_slack $setup_margin endpoint
  estimate_parasitics -placement
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set report [open $reports_dir/place_timing.rpt w]
puts $report "setup at SS, hold at FF, placement parasitics\n"
close $report
report_worst_slack -max                                  >> $reports_dir/place_timing.rpt
report_tns -max                                          >> $reports_dir/place_timing.rpt
report_worst_slack -min                                  >> $reports_dir/place_timing.rpt
report_tns -min                                          >> $reports_dir/place_timing.rpt
report_design_area                                       >> $reports_dir/place_timing.rpt
report_checks -path_delay max -scenes ss -sort_by_slack \
  -group_path_count $report_path_count -endpoint_path_count 1 \
  -fields {slew capacitance fanout}                      >> $reports_dir/place_timing.rpt
report_checks -path_delay min -scenes ff -sort_by_slack \
  -group_path_count 5 -endpoint_path_count 1             >> $reports_dir/place_timing.rpt

# Threshold voltage mix
set vt_count [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr vt_count $vt
    incr cells
  }
}
set report [open $reports_dir/place_timing.rpt a]
dict for {vt count} $vt_count {
  puts $report [format "cells %-2s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
set slvt_share [expr {double([dict get $vt_count SL]) / $cells}]
if {$slvt_share > $slvt_share_max} {
  puts $report [format "SLVT at %.1f%% of cells, over its share of %.0f%%" \
    [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}]]
  puts [format "place: warning, SLVT at %.1f%% of cells" [expr {100 * $slvt_share}]]
}
close $report

write_db  $results_dir/placed.odb
write_def $results_dir/placed.def
write_verilog $results_dir/placed.v

# Routes are estimated for congestion only; placed.odb keeps none of them
tee -file $reports_dir/place_congestion.rpt {global_route -verbose -allow_congestion}
