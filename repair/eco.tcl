# ============================================================================
# eco.tcl    functional change on a repaired release's routed database
# ============================================================================

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/stage_common.tcl

read_db $::env(ECO_START)
load_parasitics_model
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set reports_dir $results_dir/reports
file mkdir $reports_dir

if {[info procs tool_routed_repair] eq ""} {
  error "eco: the place-and-route tool has no repair of a routed layout in its hooks"
}

set block        [ord::get_db_block]
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]

proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[regexp {^(DFF|SDF)} $name]} { return flop }
  if {[regexp {^ICG} $name]} { return gate }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { return physical }
  return logic
}

# The repairs see the layout as the release's own routed repair did: more
# hold uncertainty at the SRAM clock pins, scan_en freed for hold where the
# release repaired its tree, and the scan inputs apart where they have a
# margin of their own
proc repair_view {spef} {
  global scan_enable_port eco_scan_enable_hold eco_scan_enable_early eco_scan_hold_margin
  read_routed_timing $spef
  sram_hold_uncertainty
  if {$eco_scan_enable_hold} {
    unset_case_analysis [get_ports $scan_enable_port]
    set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$eco_scan_enable_early}] \
      [get_ports $scan_enable_port]
    set_false_path -setup -from [get_ports $scan_enable_port]
  }
  if {$eco_scan_hold_margin > 0} {
    set_false_path -hold -to [get_pins -hierarchical */SI]
  }
  return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}

# ----------------------------------------------------------------------------
# Timing of the release
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/change_start.spef
read_routed_timing $results_dir/change_start.spef
report_stage change_start "extracted parasitics"

# The scan paths' own hold is read before the repair's view sets them apart
set scan_start {}
if {$eco_scan_hold_margin > 0} {
  sram_hold_uncertainty
  set scan_start [scan_hold]
}
lassign [repair_view $results_dir/change_start.spef] setup_start hold_start
puts [format "eco: release layout, setup %.2f ps, hold %.2f ps in the repair's view" $setup_start $hold_start]

# A repair aims no higher than the release's own slack, less a little, so
# that it leaves alone the paths that the change does not reach
set slack_tolerance 0.5
set setup_target [expr {min($eco_setup_margin, $setup_start) - $slack_tolerance}]
set hold_target  [expr {min($eco_hold_margin, $hold_start) - $slack_tolerance}]
set route_setup_target [expr {min($route_setup_margin, $setup_target)}]
set route_hold_target  [expr {min($route_hold_margin, $hold_target)}]

# ----------------------------------------------------------------------------
# Release cells
# ----------------------------------------------------------------------------

# Fill goes first, so that new cells find free sites
remove_fillers

set base_status [dict create]
set base_fixed  [dict create]
foreach inst [$block getInsts] {
  dict set base_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst isDoNotTouch]} { dict set base_fixed [$inst getName] 1 }
}
set base_nets       [dict create]
set base_nets_fixed [dict create]
foreach net [$block getNets] {
  dict set base_nets [$net getName] 1
  if {[$net isDoNotTouch]} { dict set base_nets_fixed [$net getName] 1 }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Global routing starts before the edits, so that it follows every net whose
# pins change
global_route -start_incremental

source $::env(ECO_EDITS)
puts "eco: [llength $eco_new_cells] cells added from the new netlist"

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  return ""
}

proc unused {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} { return 0 }
  }
  return [expr {$outputs > 0}]
}

# Release logic that drove a net whose loads changed and now reaches no pin
# goes, and then the cells that fed it, until none is left
set removed_cells {}
set candidates {}
foreach name [lsort -unique $eco_touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { lappend candidates [driver_of $net] }
}
while {[llength $candidates]} {
  set next {}
  foreach name [lsort -unique $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [cell_kind [$inst getMaster]] ne "logic" || ![unused $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal]} {
        lappend eco_touched [$net getName]
        lappend next [driver_of $net]
      }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
  set candidates $next
}

set removed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend removed_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed_cells] cells and [llength $removed_nets] nets swept"

set out [open $reports_dir/eco_removed.txt w]
foreach name $removed_cells { puts $out $name }
close $out

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

proc lock_base {status} {
  global block base_status
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_status $name]} continue
    if {$status eq "base"} {
      $inst setPlacementStatus [dict get $base_status $name]
    } else {
      $inst setPlacementStatus $status
    }
  }
}

# Every release cell stays where it stands. New registers and gates are
# legalized beside their clock gate and held there, and the placer then
# moves only the new logic, timing driven, adding and sizing nothing.
lock_base LOCKED
detailed_placement

# ----------------------------------------------------------------------------
# Clock arrival of new gates
# ----------------------------------------------------------------------------

# A new gate drives its flops with no tree below it. It is hung on the tree
# net, among those a few levels around its first one, that brings its flops
# nearest the arrival of the release flops within 20 um.
proc tree_neighbours {net depth} {
  set found [list $net]
  set edge  [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach current $edge {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] ne "CLOCK" && ![string match clk* [$other_net getName]]} continue
          if {[lsearch -exact $found $other_net] < 0} {
            lappend found $other_net
            lappend next $other_net
          }
        }
      }
    }
    set edge $next
  }
  return $found
}

proc flop_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDFH} [[$inst getMaster] getName]]} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

proc mean_arrival {pins clock} {
  set values {}
  dict for {name found} [register_arrivals $pins ss] {
    if {$name eq $clock} { lappend values {*}[dict values $found] }
  }
  if {![llength $values]} { return "" }
  return [mean_of $values]
}

proc nearby_clock_pins {x y reach} {
  global block base_status
  set pins {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]] || ![dict exists $base_status [$inst getName]]} continue
    lassign [$inst getLocation] inst_x inst_y
    if {abs($inst_x - $x) + abs($inst_y - $y) <= $reach} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

proc driven_near {net x y reach} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      return [expr {abs($inst_x - $x) + abs($inst_y - $y) <= $reach}]
    }
  }
  return 0
}

set gate_report [open $reports_dir/eco_gates.txt w]
foreach gate $eco_new_sequential {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set clock_iterm [$gate findITerm CLK]
  set first       [$clock_iterm getNet]
  set own_pins    [flop_clock_pins [[$gate findITerm GCLK] getNet]]
  lassign [$gate getLocation] gate_x gate_y
  set reach [expr {[$block getDbUnitsPerMicron] * 20}]
  set choices {}
  foreach net [tree_neighbours $first 4] {
    if {[driven_near $net $gate_x $gate_y [expr {2 * $reach}]]} { lappend choices $net }
  }
  estimate_parasitics -placement
  set clock  [lindex [dict keys [register_arrivals [lrange $own_pins 0 0] ss]] 0]
  set target [mean_arrival [nearby_clock_pins $gate_x $gate_y $reach] $clock]
  set best   $first
  set best_error ""
  foreach net $choices {
    $clock_iterm disconnect
    $clock_iterm connect $net
    estimate_parasitics -placement
    set arrival [mean_arrival $own_pins $clock]
    if {$arrival eq "" || $target eq ""} continue
    set error [expr {abs($arrival - $target)}]
    if {$best_error eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  $clock_iterm disconnect
  $clock_iterm connect $best
  lappend eco_touched [$first getName] [$best getName]
  puts $gate_report [format "%s %s target %s error %s" [$gate getName] [$best getName] $target $best_error]
}
close $gate_report

foreach inst $eco_new_sequential { $inst setPlacementStatus LOCKED }
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $place_density
detailed_placement
foreach inst $eco_new_sequential { $inst setPlacementStatus PLACED }
check_placement

# Release cells keep their size and place in every repair. On global routes
# the nets that the change leaves alone are held too.
set touched [dict create]
foreach name $eco_touched { dict set touched $name 1 }
foreach inst [$block getInsts] {
  if {[dict exists $base_status [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $base_nets $name] && ![dict exists $touched $name] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "eco: global routes, setup %.2f ps, hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $route_setup_target
repair_hold $route_hold_target [expr {min($route_scan_margin, $route_hold_target)}]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "eco: global routes repaired, setup %.2f ps, hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $reports_dir/change_route_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -verbose 1

proc violations {file} {
  if {![file exists $file]} { return 0 }
  set in [open $file]
  set count [llength [regexp -all -inline -line {^violation type:} [read $in]]]
  close $in
  return $count
}
set route_violations [violations $reports_dir/change_route_drc.rpt]
puts "eco: $route_violations router violations"

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/change_routed.spef
lassign [repair_view $results_dir/change_routed.spef] setup_routed hold_routed
puts [format "eco: routed change, setup %.2f ps, hold %.2f ps, aims %.2f and %.2f ps" \
  $setup_routed $hold_routed $setup_target $hold_target]

# The new loads may move release paths too, so every net is open to buffers
# here. Release cells keep their size and place in the first repair.
foreach net [$block getNets] { $net setDoNotTouch 0 }
set freed {}
if {$setup_routed < $setup_target || $hold_routed < $hold_target} {
  tool_routed_repair $setup_target $hold_target

  extract_parasitics -ext_model_file $rcx_rules
  write_spef $results_dir/change_repaired.spef
  lassign [repair_view $results_dir/change_repaired.spef] setup_repaired hold_repaired
  puts [format "eco: repaired by buffers, setup %.2f ps, hold %.2f ps" $setup_repaired $hold_repaired]

  # Where buffers alone fall short, the release logic on the paths still
  # below the aim may be sized and moved, and their end registers may take
  # a faster twin of the same footprint. This goes on for a few rounds while
  # they gain.
  for {set round 1} {$round <= 3 && $setup_repaired < $setup_target} {incr round} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -slack_max $setup_target \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      if {![get_property $end is_port]} {
        set inst [$block findInst [get_full_name [get_cells -of_objects $end]]]
        if {[$inst isDoNotTouch]} {
          $inst setDoNotTouch 0
          lappend ends $inst
        }
      }
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[cell_kind [$inst getMaster]] eq "logic" && [$inst isDoNotTouch]
            && [dict exists $base_status [$inst getName]]} {
          $inst setDoNotTouch 0
          $inst setPlacementStatus PLACED
          lappend freed [$inst getName]
        }
      }
    }
    swap_ends_by_slack $setup_target endpoint
    foreach inst $ends {
      if {[cell_kind [$inst getMaster]] ne "logic"} { $inst setDoNotTouch 1 }
    }
    puts "eco: round $round, [llength $freed] release cells freed on the paths below the aim"
    tool_routed_repair $setup_target $hold_target

    extract_parasitics -ext_model_file $rcx_rules
    write_spef $results_dir/change_repaired.spef
    lassign [repair_view $results_dir/change_repaired.spef] setup_round hold_round
    puts [format "eco: round %d, setup %.2f ps, hold %.2f ps" $round $setup_round $hold_round]
    if {$setup_round <= $setup_repaired} break
    set setup_repaired $setup_round
  }
}
if {$eco_scan_hold_margin > 0} {
  unset_path_exceptions -hold -to [get_pins -hierarchical */SI]
  lassign $scan_start scan_inputs scan_enable
  set scan_target [expr {min($eco_scan_hold_margin, $scan_inputs, $scan_enable) - $slack_tolerance}]
  routed_scan_hold_repair $setup_target $scan_target
}

# ----------------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  $inst setDoNotTouch [dict exists $base_fixed [$inst getName]]
}
foreach net [$block getNets] {
  $net setDoNotTouch [dict exists $base_nets_fixed [$net getName]]
}
lock_base base

set out [open $reports_dir/eco_freed.txt w]
foreach name $freed { puts $out $name }
close $out

set out [open $reports_dir/eco_added.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $base_status [$inst getName]]} { puts $out [$inst getName] }
}
close $out

filler_placement $filler_masters
add_global_connection -net $power_net  -pin_pattern "^${power_net}\$"  -power
add_global_connection -net $ground_net -pin_pattern "^${ground_net}\$" -ground
global_connect
check_placement -report_file_name $reports_dir/change_placement.rpt

drt::check_drc -output_file $reports_dir/change_drc.rpt
set final_violations [violations $reports_dir/change_drc.rpt]
puts "eco: $final_violations violations on the filled layout"

write_db  $results_dir/change.odb
write_def $results_dir/change.def

extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/change.spef
read_routed_timing $results_dir/change.spef
report_stage change "extracted parasitics"

set out [open $reports_dir/change_timing.rpt a]
puts $out ""
puts $out "                        setup (ps)   hold (ps)"
puts $out [format "release layout       %10.2f  %10.2f" $setup_start $hold_start]
puts $out [format "changed, routed      %10.2f  %10.2f" $setup_routed $hold_routed]
puts $out "(in the repair's view: SRAM hold uncertainty, scan_en and scan inputs as the release's repair took them)"
puts $out "\nrouter violations $route_violations, on the filled layout $final_violations"
close $out
