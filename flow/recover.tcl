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
  global rcx_rules results_dir
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $results_dir/$name.spef
  read_routed_timing $results_dir/$name.spef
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
# setup and hold ends lie on its inputs. Port buffers keep their drive, since
# a weak driver on a long port net is where the flow's timing and sign-off's
# part most (run gp-01).
set port_cells [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    foreach iterm [$net getITerms] {
      dict set port_cells [[$iterm getInst] getName] 1
    }
  }
}

proc swap_candidates {{twin_proc slower_twin}} {
  global port_cells
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]
        || [dict exists $port_cells [$inst getName]]} {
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

# Worst setup slack over a cell's pins. A cell on no timed path, such as
# the scan enable tree under its case analysis, has none: sized down, it
# left slews that the scan paths' hold pass buffered again (run gp-01).
proc cell_slack {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc below_margin {pins margin} {
  set slack [cell_slack $pins]
  return [expr {$slack ne "" && $slack < $margin}]
}

# Each round swaps the cells whose worst setup slack exceeds the margin by
# the round's step, then takes back the swaps on paths that fell below it
proc recover_vt_by_slack {margin steps} {
  set swapped {}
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
    set check [expr {[sta::worst_slack -max] < $margin}]
    foreach entry $round {
      lassign $entry inst master pins
      if {$check && [below_margin $pins $margin]} {
        $inst swapMaster $master
        incr taken_back
      } else {
        lappend swapped $entry
      }
    }
    puts [format "recover: step %.0f ps, %d cells to a slower twin, %d taken back, setup %.2f ps" \
      $step [llength $round] $taken_back [sta::worst_slack -max]]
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
proc output_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Cells whose worst slack exceeds the margin by the step take the next
# smaller drive. Swaps on paths that fell below the margin, or whose output
# slew passed the limit, are taken back.
proc downsize_by_slack {margin steps slew_limit} {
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
    set check [expr {[sta::worst_slack -max] < $margin}]
    set taken_back 0
    foreach entry $round {
      lassign $entry inst master pins
      if {($check && [below_margin $pins $margin]) || [output_slew $inst] > $slew_limit} {
        $inst swapMaster $master
        incr taken_back
      } else {
        lappend resized $entry
      }
    }
    puts [format "recover: step %.0f ps, %d cells to a smaller drive, %d taken back, setup %.2f ps" \
      $step [llength $round] $taken_back [sta::worst_slack -max]]
  }
  return $resized
}

# Routes again every signal net on the given cells
proc reroute_cells {insts} {
  global signal_layers reports_dir
  global_route -start_incremental
  set rerouted [dict create]
  foreach inst $insts {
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
  detailed_route \
    -output_drc $reports_dir/recover_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose 1
  return [dict size $rerouted]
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
puts "recover: [llength $swapped] cells on slower twins, cells by Vt [vt_counts]"

# Smaller cells keep their origin but not their pins, so their nets are
# routed again
set resized {}
if {$recover_downsize} {
  set resized [downsize_by_slack $recover_setup_margin $recover_vt_steps $recover_slew_limit]
  remove_fillers
  set rerouted [reroute_cells [lmap entry $resized {lindex $entry 0}]]
  puts "recover: [llength $resized] cells resized, $rerouted nets routed again"
  filler_placement $filler_masters
  add_global_connection -net $power_net  -pin_pattern "^${power_net}\$"  -power
  add_global_connection -net $ground_net -pin_pattern "^${ground_net}\$" -ground
  global_connect
  check_placement
}

# ----------------------------------------------------------------------------
# Taking back on the new routes
# ----------------------------------------------------------------------------

# The swaps were judged on the old wires. On the extracted new routes, each
# swap on a path below the margin goes back to its first cell, rather than
# being left for the routed repair to buffer.
for {set round 1} {$round <= $recover_take_back_rounds} {incr round} {
  lassign [extracted_timing recover_check] setup hold
  if {$setup >= $recover_setup_margin} {
    break
  }
  # A twin that was sized down after its swap goes back with the sizes
  set kept_twins {}
  set twins_back 0
  foreach entry $swapped {
    lassign $entry inst master pins
    set twin [slower_twin [$master getName]]
    if {$twin eq "" || [$twin getName] ne [[$inst getMaster] getName]} {
      lappend kept_twins $entry
      continue
    }
    if {[below_margin $pins $recover_setup_margin]} {
      $inst swapMaster $master
      incr twins_back
    } else {
      lappend kept_twins $entry
    }
  }
  set swapped $kept_twins

  set kept_sizes {}
  set sizes_back {}
  foreach entry $resized {
    lassign $entry inst master pins
    if {[below_margin $pins $recover_setup_margin]} {
      lappend sizes_back $entry
    } else {
      lappend kept_sizes $entry
    }
  }
  set resized $kept_sizes
  puts [format "recover: round %d at setup %.2f ps, %d twins and %d drives taken back" \
    $round $setup $twins_back [llength $sizes_back]]
  if {$twins_back == 0 && [llength $sizes_back] == 0} {
    break
  }

  if {[llength $sizes_back] > 0} {
    remove_fillers
    foreach entry $sizes_back {
      lassign $entry inst master
      $inst swapMaster $master
    }
    reroute_cells [lmap entry $sizes_back {lindex $entry 0}]
    filler_placement $filler_masters
    global_connect
    check_placement
  }
}
puts "recover: kept [llength $swapped] slower twins and [llength $resized] smaller drives"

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
