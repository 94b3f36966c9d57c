# ============================================================================
# eco.tcl    release 1.1 change on release 1.0's routed database
# ============================================================================

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/stage_common.tcl

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
load_parasitics_model
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set reports_dir $results_dir/reports
set final_dir   $results_dir/final
file mkdir $reports_dir $final_dir

set block [ord::get_db_block]

proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[regexp {^(DFF|SDF)} $name]} { return flop }
  if {[regexp {^ICG} $name]} { return gate }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { return physical }
  return logic
}

# ----------------------------------------------------------------------------
# Release 1.0 cells
# ----------------------------------------------------------------------------

# Fill goes first, so that new cells find free sites. Every other cell of
# release 1.0 is kept where it stands.
remove_fillers

set base_status [dict create]
foreach inst [$block getInsts] {
  dict set base_status [$inst getName] [$inst getPlacementStatus]
}
set base_nets [dict create]
foreach net [$block getNets] {
  dict set base_nets [$net getName] 1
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

# Logic that drove a net whose loads changed, and no longer reaches a pin,
# goes. The cells that fed it are tried next, until none is left.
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
    if {[dict exists $base_status $name]} {
      if {$status eq "base"} {
        $inst setPlacementStatus [dict get $base_status $name]
      } else {
        $inst setPlacementStatus $status
      }
    }
  }
}

# New registers and gates are legalized where the edit script put them,
# beside their clock gate, and held there. The placer then moves only the
# new logic, from the centre of its connections to short wires on its timed
# paths, and adds and sizes nothing.
lock_base LOCKED
detailed_placement

# ----------------------------------------------------------------------------
# Clock arrival of the new gates
# ----------------------------------------------------------------------------

# A new gate drives its flops with no tree below it, so it is hung on the
# tree net, among those a few levels around its first one, that brings its
# flops nearest the arrival of the release 1.0 flops on those nets
proc tree_neighbours {net depth} {
  set found [list $net]
  set edge [list $net]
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

proc flop_clock_pins {net {skip {}}} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
        && [regexp {^SDFH} [[$inst getMaster] getName]] && [lsearch -exact $skip [$inst getName]] < 0} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

proc mean_arrival {pins {clock ""}} {
  set values {}
  dict for {name found} [register_arrivals $pins ss] {
    if {$clock eq "" || $name eq $clock} { lappend values {*}[dict values $found] }
  }
  if {![llength $values]} { return "" }
  return [mean_of $values]
}

proc clock_of {pins} {
  return [lindex [dict keys [register_arrivals [lrange $pins 0 0] ss]] 0]
}

# Clock pins of release 1.0 flops within reach of a point
proc nearby_clock_pins {x y reach} {
  global block base_status
  set pins {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    if {![dict exists $base_status [$inst getName]]} continue
    lassign [$inst getLocation] ix iy
    if {abs($ix - $x) + abs($iy - $y) <= $reach} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

proc near {net x y reach} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] ix iy
      return [expr {abs($ix - $x) + abs($iy - $y) <= $reach}]
    }
  }
  return 0
}

set gate_report [open $reports_dir/eco_gates.txt w]
foreach gate $eco_new_sequential {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set clock_iterm [$gate findITerm CLK]
  set first [$clock_iterm getNet]
  set own_pins [flop_clock_pins [[$gate findITerm GCLK] getNet]]
  lassign [$gate getLocation] gate_x gate_y
  set reach [expr {[$block getDbUnitsPerMicron] * 20}]
  set candidates {}
  foreach net [tree_neighbours $first 4] {
    if {[near $net $gate_x $gate_y [expr {2 * $reach}]]} { lappend candidates $net }
  }
  estimate_parasitics -placement
  set clock [clock_of $own_pins]
  set target [mean_arrival [nearby_clock_pins $gate_x $gate_y $reach] $clock]
  set best $first
  set best_error ""
  foreach net $candidates {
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

# Nothing of release 1.0 changes size or place in the repairs. On global
# routes only the changed paths are repaired, so untouched nets are kept too.
set touched [dict create]
foreach name $eco_touched { dict set touched $name 1 }
foreach inst [$block getInsts] {
  if {[dict exists $base_status [$inst getName]]} {
    $inst setDoNotTouch 1
  }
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
read_sdc $::env(SDC)
report_stage eco1_grt "global route parasitics"

global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $route_setup_margin
repair_hold $route_hold_margin $route_scan_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage eco1_repaired "global route parasitics"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $reports_dir/eco1_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -verbose 1

set drc_file [open $reports_dir/eco1_route_drc.rpt]
set drc_count [llength [regexp -all -inline -line {^violation type:} [read $drc_file]]]
close $drc_file
puts "eco: $drc_count router violations"

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/eco1_in.spef
foreach scene $timing_scenes {
  read_spef -corner $scene $results_dir/eco1_in.spef
}
read_sdc $::env(SDC)

set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
puts [format "eco: routed change, setup %.2f ps, hold %.2f ps" $setup_before $hold_before]

set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend sram_clock_pins [get_pins [$inst getName]/$sram_clock_pin]
  }
}
set_clock_uncertainty -hold $eco_sram_hold_uncertainty $sram_clock_pins

# On extracted wires every endpoint is repaired, since new sinks on the clock
# nets move the clocks of release 1.0 registers too. Release 1.0 cells keep
# their size and place, so the repair works by buffers on any net.
foreach net [$block getNets] { $net setDoNotTouch 0 }
if {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin} {
  tool_routed_repair $eco_setup_margin $eco_hold_margin
}

# ----------------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
lock_base base

set out [open $reports_dir/eco_added.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $base_status [$inst getName]]} { puts $out [$inst getName] }
}
close $out

filler_placement $filler_masters
add_global_connection -net $power_net  -pin_pattern "^${power_net}\$"  -power
add_global_connection -net $ground_net -pin_pattern "^${ground_net}\$" -ground
global_connect
check_placement -report_file_name $reports_dir/final_placement.rpt

write_db  $final_dir/$top_module.odb
write_def $final_dir/$top_module.def

set antenna_count [check_antennas -report_file $reports_dir/final_antenna.rpt]

extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/$top_module.spef
foreach scene $timing_scenes {
  read_spef -corner $scene $final_dir/$top_module.spef
}
read_sdc $::env(SDC)
report_stage final "extracted parasitics"

set out [open $reports_dir/final_timing.rpt a]
puts $out "\nrouter violations $drc_count, antenna violations $antenna_count"
close $out

write_verilog -remove_cells $filler_masters $final_dir/$top_module.v
