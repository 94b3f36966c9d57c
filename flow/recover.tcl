# ============================================================================
# recover.tcl    power recovery on the routed layout
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/stage_common.tcl

read_db $results_dir/eco.odb
load_parasitics_model
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports_dir $results_dir/reports
file mkdir $reports_dir

proc vt_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc extracted_timing {name} {
  global rcx_rules results_dir timing_scenes
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $results_dir/$name.spef
  foreach scene $timing_scenes {
    read_spef -corner $scene $results_dir/$name.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}

proc slower_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get {SL L L R} $vt]]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# Combinational cells that may take a slower twin: no flop, clock gate,
# clock net, spare or dont_touch cell, since a flop's or a gate's own setup
# and hold ends lie on its inputs
proc swap_candidates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
      continue
    }
    set twin [slower_twin $master]
    if {$twin eq ""} {
      continue
    }
    set pins {}
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
      lappend pins [sta::db_to_sta_pin $iterm]
    }
    if {$clock || [llength $pins] == 0} {
      continue
    }
    lappend found [list $inst $pins $twin]
  }
  return $found
}

# Worst setup slack over a cell's pins
proc cell_slack {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Each round swaps the cells whose worst setup slack exceeds the margin by
# the round's step, then takes back the swaps on paths that fell below it
proc recover_vt_by_slack {margin steps} {
  set swapped 0
  foreach step $steps {
    set round {}
    foreach candidate [swap_candidates] {
      lassign $candidate inst pins twin
      set slack [cell_slack $pins]
      if {$slack ne "" && $slack > $margin + $step} {
        lappend round [list $inst [$inst getMaster] $pins]
        $inst swapMaster $twin
      }
    }
    set taken_back 0
    if {[sta::worst_slack -max] < $margin} {
      foreach entry $round {
        lassign $entry inst master pins
        if {[cell_slack $pins] < $margin} {
          $inst swapMaster $master
          incr taken_back
        }
      }
    }
    puts [format "recover: step %.0f ps, %d cells to a slower twin, %d taken back, setup %.2f ps" \
      $step [llength $round] $taken_back [sta::worst_slack -max]]
    incr swapped [expr {[llength $round] - $taken_back}]
  }
  return $swapped
}

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

lassign [extracted_timing recover_in] setup_before hold_before
set vt_before [vt_counts]
set hold_cells_before [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] hold*]]
puts [format "recover: routed layout, setup %.2f ps, hold %.2f ps, cells by Vt %s" \
  $setup_before $hold_before $vt_before]

# ----------------------------------------------------------------------------
# Threshold voltage and size
# ----------------------------------------------------------------------------

# A slower twin has the same footprint and pins, so its wires stay as
# routed. Clock tree cells, spares and dont_touch cells are left as they are.
set swapped [recover_vt_by_slack $recover_setup_margin $recover_vt_steps]
puts "recover: $swapped cells on slower twins, cells by Vt [vt_counts]"

# Smaller cells need new places and wires
if {$recover_downsize} {
  remove_fillers
  global_route -start_incremental
  repair_timing -recover_power $recover_power_percent -setup_margin $recover_setup_margin
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -output_drc $reports_dir/recover_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose 1
  filler_placement $filler_masters
  add_global_connection -net $power_net  -pin_pattern "^${power_net}\$"  -power
  add_global_connection -net $ground_net -pin_pattern "^${ground_net}\$" -ground
  global_connect
  check_placement
}

# ----------------------------------------------------------------------------
# Margins again
# ----------------------------------------------------------------------------

lassign [extracted_timing recover_out] setup_after hold_after
sram_hold_uncertainty
set hold_after [sta::worst_slack -min]
puts [format "recover: after recovery, setup %.2f ps, hold %.2f ps" $setup_after $hold_after]
if {$setup_after < $eco_setup_margin || $hold_after < $eco_hold_margin} {
  remove_fillers
  if {$eco_scan_hold_margin > 0} {
    set_false_path -hold -to [get_pins -hierarchical */SI]
  }
  tool_routed_repair $eco_setup_margin $eco_hold_margin
  if {$eco_scan_hold_margin > 0} {
    unset_path_exceptions -hold -to [get_pins -hierarchical */SI]
  }
  filler_placement $filler_masters
  global_connect
  check_placement
  puts [format "recover: after the routed repair, setup %.2f ps, hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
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

set hold_cells_after [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] hold*]]
puts "recover: hold cells $hold_cells_before before, $hold_cells_after after"

write_db  $results_dir/recover.odb
write_def $results_dir/recover.def
report_stage recover "extracted parasitics"
