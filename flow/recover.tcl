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

# Combinational cells that may take a twin from TWIN_PROC: no flop, clock
# gate, clock net, spare or dont_touch cell, since a flop's or a gate's own
# setup and hold ends lie on its inputs
proc swap_candidates {{twin_proc slower_twin}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
      continue
    }
    set twin [$twin_proc $master]
    if {$twin eq "" || [$twin getWidth] > [[$inst getMaster] getWidth]} {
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

# The next smaller drive of the same function and Vt that may be used
proc smaller_twin {master} {
  global dont_use
  if {![regexp {^(.*?)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> base drive flat vt]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^${base}x(\[0-9\]+)f?_ASAP7_75t_${vt}\$" $name -> other] || $other >= $drive || $other <= $best_drive} {
        continue
      }
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        set best $candidate
        set best_drive $other
      }
    }
  }
  return $best
}

# Cells whose worst slack exceeds the margin by the step take the next
# smaller drive, and the swaps on paths that fell below it are taken back.
# Returns the resized cells.
proc downsize_by_slack {margin steps} {
  set resized {}
  foreach step $steps {
    set round {}
    foreach candidate [swap_candidates smaller_twin] {
      lassign $candidate inst pins smaller
      set slack [cell_slack $pins]
      if {$slack ne "" && $slack > $margin + $step} {
        lappend round [list $inst [$inst getMaster] $pins]
        $inst swapMaster $smaller
      }
    }
    set taken_back 0
    if {[sta::worst_slack -max] < $margin} {
      foreach entry $round {
        lassign $entry inst master pins
        if {[cell_slack $pins] < $margin} {
          $inst swapMaster $master
          incr taken_back
        } else {
          lappend resized $inst
        }
      }
    } else {
      foreach entry $round {
        lappend resized [lindex $entry 0]
      }
    }
    puts [format "recover: step %.0f ps, %d cells to a smaller drive, %d taken back, setup %.2f ps" \
      $step [llength $round] $taken_back [sta::worst_slack -max]]
  }
  return $resized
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

# Smaller cells keep their origin but not their pins, so their nets are
# routed again
if {$recover_downsize} {
  set resized [downsize_by_slack $recover_setup_margin $recover_vt_steps]
  remove_fillers
  global_route -start_incremental
  set rerouted [dict create]
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $rerouted [$net getName]]} {
        dict set rerouted [$net getName] 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental
  puts "recover: [llength $resized] cells resized, [dict size $rerouted] nets routed again"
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
