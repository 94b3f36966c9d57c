# ============================================================================
# tune.tcl    port paths and threshold voltages after a change
# ============================================================================

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/stage_common.tcl

if {[info procs tool_routed_repair] eq ""} {
  error "tune: the place-and-route tool has no repair of a routed layout in its hooks"
}

read_db $results_dir/change.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
load_parasitics_model
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports_dir $results_dir/reports
file mkdir $reports_dir
set block [ord::get_db_block]

# Timing is read as the final stage reads it: the constraints first, once,
# then the extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/tune_in.spef
read_routed_timing $results_dir/tune_in.spef
sram_hold_uncertainty

# Later extractions are read without the constraints, whose port delays
# count from the clock arrival seen when they were read
proc extracted {name} {
  global rcx_rules results_dir timing_scenes
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $results_dir/$name.spef
  foreach scene $timing_scenes {
    read_spef -corner $scene $results_dir/$name.spef
  }
  return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}

proc vt_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc twin_of {master vt} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
    return ""
  }
  return $twin
}

set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
puts [format "tune: start, setup %.2f ps, hold %.2f ps, cells by Vt %s" $setup_before $hold_before [vt_counts]]

# ----------------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------------

# A gate is cloned onto the same inputs and takes the loads named, and a
# load pin moves to the output net of the driver named, so that the port's
# input buffer and the gates behind it drive fewer and nearer loads
proc iterm_of {path} {
  global block
  set split [string last / $path]
  set inst [$block findInst [string range $path 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "tune: no cell [string range $path 0 [expr {$split - 1}]]"
  }
  set iterm [$inst findITerm [string range $path [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "tune: no pin $path"
  }
  return $iterm
}

remove_fillers
set edited_nets {}
set new_cells {}
foreach {name loads} $tune_clones {
  set gate [$block findInst $name]
  set clone [odb::dbInst_create $block [$gate getMaster] ${name}_clone]
  $clone setLocation {*}[$gate getLocation]
  $clone setPlacementStatus PLACED
  lappend new_cells [$clone getName]
  set output ""
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output [odb::dbNet_create $block ${name}_clone_net]
      [$clone findITerm [[$iterm getMTerm] getName]] connect $output
      lappend edited_nets [$net getName] [$output getName]
    } else {
      [$clone findITerm [[$iterm getMTerm] getName]] connect $net
      lappend edited_nets [$net getName]
    }
  }
  foreach load $loads {
    set iterm [iterm_of $load]
    $iterm disconnect
    $iterm connect $output
  }
}
foreach {load driver} $tune_moves {
  set iterm [iterm_of $load]
  set net [[iterm_of $driver] getNet]
  lappend edited_nets [[$iterm getNet] getName] [$net getName]
  $iterm disconnect
  $iterm connect $net
}
puts "tune: [llength $new_cells] gates cloned, [expr {[llength $tune_moves] / 2}] loads moved"

set placement [dict create]
foreach inst [$block getInsts] {
  if {[$inst getName] ni $new_cells} {
    dict set placement [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
detailed_placement
foreach name [lsort -unique $edited_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route \
  -output_drc $reports_dir/tune_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -verbose 1
dict for {name status} $placement {
  [$block findInst $name] setPlacementStatus $status
}

lassign [extracted tune_ports] setup hold
puts [format "tune: port paths edited, setup %.2f ps, hold %.2f ps" $setup $hold]

# The change's own paths and the edits' neighbours are repaired as the
# release's routed repair does, the scan inputs at their own margin
if {$tune_routed_repair} {
  set_false_path -hold -to [get_pins -hierarchical */SI]
  tool_routed_repair $eco_setup_margin $eco_hold_margin
  unset_path_exceptions -hold -to [get_pins -hierarchical */SI]
  routed_scan_hold_repair $eco_setup_margin $tune_scan_hold_margin
  lassign [extracted tune_repaired] setup hold
  puts [format "tune: routed repair, setup %.2f ps, hold %.2f ps" $setup $hold]
}

# ----------------------------------------------------------------------------
# Port paths below their margin
# ----------------------------------------------------------------------------

# Logic cells on paths from the named input ports that end below the margin
# take their SLVT twin, which keeps footprint and wires; "*" names every
# start point, registers included
set faster 0
if {[llength $tune_faster_ports]} {
  set faster_from [expr {$tune_faster_ports eq "*" ? {} : [list -from [get_ports $tune_faster_ports -filter "direction == input"]]}]
  for {set round 1} {$round <= 3} {incr round} {
    set round_faster 0
    foreach path [find_timing_paths {*}$faster_from -path_delay max \
                    -group_path_count 1000 -endpoint_path_count 1 -slack_max $tune_faster_margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        set master [$inst getMaster]
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]] || [string match *_ASAP7_75t_SL [$master getName]]} {
          continue
        }
        set twin [twin_of $master SL]
        if {$twin ne ""} {
          $inst swapMaster $twin
          incr round_faster
        }
      }
    }
    incr faster $round_faster
    if {$round_faster == 0} {
      break
    }
  }
}
puts [format "tune: %d cells on paths below %.1f ps to SLVT, setup %.2f ps, hold %.2f ps" \
  $faster $tune_faster_margin [sta::worst_slack -max] [sta::worst_slack -min]]

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The functional mode holds scan_en, and shift runs at a tenth of the clock
# with a fifth of the period for the port, so the tree's buffers and
# inverters take the slowest threshold. Slower, they only add to the
# enable's hold in shift.
set queue [expr {$tune_scan_enable_vt eq "" ? {} : [list [[$block findBTerm $scan_enable_port] getNet]]}]
set tree [dict create]
set tree_order {}
set tree_swapped {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [dict exists $tree [$inst getName]] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
      continue
    }
    dict set tree [$inst getName] 1
    lappend tree_order [$inst getName]
    set twin [twin_of $master $tune_scan_enable_vt]
    if {[string match *_ASAP7_75t_SL [$master getName]] && $twin ne ""} {
      $inst swapMaster $twin
      lappend tree_swapped [$inst getName]
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend queue [$other getNet]
      }
    }
  }
}

# A slower twin drives slower edges: where a load of the tree would see an
# edge over the limit, the cell goes back a threshold at a time, from the
# root down
proc load_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set slew [get_property [sta::db_to_sta_pin $load] slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
          set worst $slew
        }
      }
    }
  }
  return $worst
}

unset_case_analysis [get_ports $scan_enable_port]
set tree_back 0
foreach vt {L SL} {
  foreach name $tree_order {
    if {$name ni $tree_swapped} {
      continue
    }
    set inst [$block findInst $name]
    if {[load_slew $inst] > $tune_scan_enable_slew} {
      set twin [twin_of [$inst getMaster] $vt]
      if {$twin ne ""} {
        $inst swapMaster $twin
        incr tree_back
      }
    }
  }
}
set tree_slew 0.0
foreach name $tree_order {
  set slew [load_slew [$block findInst $name]]
  if {$slew > $tree_slew} {
    set tree_slew $slew
  }
}
set_case_analysis 0 [get_ports $scan_enable_port]
puts [format "tune: scan enable tree of %d cells, %d to %s, %d of them back for edges, worst edge %.1f ps" \
  [dict size $tree] [llength $tree_swapped] $tune_scan_enable_vt $tree_back $tree_slew]

# ----------------------------------------------------------------------------
# SLVT cells with slack to spare
# ----------------------------------------------------------------------------

# Flops are taken with their logic: a slower flop's clock-to-output counts
# on its output paths and its setup on its inputs, and the clock pin is left
# out. Clock gates, clock tree cells, spares, port cells and dont_touch
# cells keep their threshold.
set port_cells [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    foreach iterm [$net getITerms] {
      dict set port_cells [[$iterm getInst] getName] 1
    }
  }
}

set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match *_ASAP7_75t_SL [$master getName]] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]
      || [regexp {^(ICG|DHL|DLL)} [$master getName]] || [dict exists $port_cells [$inst getName]]
      || (!$tune_vt_flops && [regexp {^(SDF|DFF)} [$master getName]])
      || [dict exists $tree [$inst getName]]} {
    continue
  }
  set twin [twin_of $master L]
  if {$twin eq ""} {
    continue
  }
  set pins {}
  set clock_net 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_net 1
    }
    lappend pins [sta::db_to_sta_pin $iterm]
  }
  if {!$clock_net && [llength $pins]} {
    lappend candidates [list $inst $pins $twin]
  }
}

proc cell_slack {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Each round swaps the cells whose setup slack exceeds the margin by the
# step, then takes back those that fell below the margin or below the hold
# they had
set swapped {}
foreach step $tune_vt_steps {
  set round {}
  foreach candidate $candidates {
    lassign $candidate inst pins twin
    if {[[$inst getMaster] getName] eq [$twin getName]} {
      continue
    }
    set slack [cell_slack $pins slack_max]
    if {$slack ne "" && $slack > $tune_setup_margin + $step} {
      lappend round [list $inst [$inst getMaster] $pins [cell_slack $pins slack_min]]
      $inst swapMaster $twin
    }
  }
  set back 0
  foreach entry $round {
    lassign $entry inst master pins hold
    set setup [cell_slack $pins slack_max]
    set hold_now [cell_slack $pins slack_min]
    if {($setup ne "" && $setup < $tune_setup_margin)
        || ($hold_now ne "" && $hold_now < $tune_hold_floor && ($hold eq "" || $hold_now < $hold))} {
      $inst swapMaster $master
      incr back
    } else {
      lappend swapped $inst
    }
  }
  puts [format "tune: step %s ps, %d cells to LVT, %d taken back, setup %.2f ps, hold %.2f ps" \
    $step [llength $round] $back [sta::worst_slack -max] [sta::worst_slack -min]]
}
puts "tune: [llength $swapped] cells on LVT, cells by Vt [vt_counts]"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# A twin keeps its footprint and pins, so the wires stay as routed
filler_placement $filler_masters
add_global_connection -net $power_net  -pin_pattern "^${power_net}\$"  -power
add_global_connection -net $ground_net -pin_pattern "^${ground_net}\$" -ground
global_connect
check_placement
write_db  $results_dir/tune.odb
write_def $results_dir/tune.def
report_stage tune "extracted parasitics"
puts [format "tune: after, setup %.2f ps, hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
