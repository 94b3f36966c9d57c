# ============================================================================
# cts.tcl    clock trees, clock balance and repair after the tree
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/stage_common.tcl

read_db $results_dir/placed.odb
read_sdc $::env(SDC)
load_parasitics_model

set reports_dir $results_dir/reports
file mkdir $reports_dir

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port that switches gets a buffer of its own. buffer_ports passes over
# inputs under case analysis, so scan_en is freed meanwhile.
unset_case_analysis [get_ports $scan_enable_port]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The SRAMs stay on their slot gates, so the builder balances them through
# the gates with the registers. Taken off before the tree and hung on the gate
# nets after it, they came 170 ps later than the registers.
set_wire_rc -clock -layer $clock_wire_layer
set_max_transition $clock_max_slew -clock_path [all_clocks]

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  {*}$tool_cts_options

# Release 1.5: buffers behind the named gates clock their registers later,
# where the paths out of them have setup to spare and the hold ends after
# them would otherwise need delay cells one by one
set skewed 0
foreach {pattern cell count} $clock_gate_delays {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match $pattern [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set box [$inst getBBox]
    set at  [list [expr {double([$box xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}] \
                  [expr {double([$box yMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
    for {set index 0} {$index < $count} {incr index} {
      set_dont_touch [insert_buffer -buffer_cell $cell -net [[[$inst findITerm GCLK] getNet] getName] \
        -location $at -buffer_name clock_delay -net_name clock_delay]
      incr skewed
    }
  }
}
if {$skewed > 0} {
  puts "cts: $skewed buffers behind clock gates for later registers"
}

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port delays now count from each clock's mean arrival at its registers,
# which is taken on the tree's estimated wires
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# cfg_clk against core_clk
# ----------------------------------------------------------------------------

# The cfg_clk tree is small and arrives early. Transfers to core_clk would
# then need hold buffers, so its root is delayed by a chain of buffers
# beside the port until both clocks arrive together at the slow corner.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set cfg_port  [$block findBTerm cfg_clk]
set port_box  [$cfg_port getBBox]
set chain_at  [list [expr {double([$port_box xMax]) / $dbu + 1.0}] \
                    [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]]
set slow      [lindex $timing_scenes 0]

proc clock_gap {scene} {
  return [expr {[mean_clock_arrival core_clk $scene] - [mean_clock_arrival cfg_clk $scene]}]
}

set chain {}
set gap [clock_gap $slow]
puts [format "cts: cfg_clk arrives %.1f ps before core_clk at %s" $gap $slow]
while {$gap > $balance_tolerance && [llength $chain] < $balance_limit} {
  set buffer [insert_buffer -buffer_cell $balance_buffer -net [[$cfg_port getNet] getName] \
    -location $chain_at -buffer_name cfg_clk_delay -net_name cfg_clk_delay]
  estimate_parasitics -placement
  set last_gap $gap
  set gap [clock_gap $slow]
  if {abs($gap) > abs($last_gap)} {
    remove_buffers $buffer
    estimate_parasitics -placement
    set gap [clock_gap $slow]
    break
  }
  lappend chain $buffer
}
if {[llength $chain] > 0} {
  set_dont_touch $chain
}
foreach scene $timing_scenes {
  puts [format "cts: %d buffers at the cfg_clk root, cfg_clk %.1f ps before core_clk at %s" \
    [llength $chain] [clock_gap $scene] $scene]
}

detailed_placement

# ----------------------------------------------------------------------------
# Repair at SS and FF
# ----------------------------------------------------------------------------

# scan_en is freed while limits are repaired, so that its buffer tree is
# repaired too
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

# The tree clocks a gate ahead of its registers, so gate enables fed from
# the ports show their miss only now
for {set round 1} {$round <= $cts_swap_rounds} {incr round} {
  swap_ends_by_slack $cts_setup_margin endpoint
  estimate_parasitics -placement
}

repair_timing -setup -setup_margin $cts_setup_margin
repair_hold $cts_hold_margin $scan_hold_margin

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage cts "placement parasitics"

write_db  $results_dir/cts.odb
write_def $results_dir/cts.def
