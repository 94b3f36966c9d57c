# ============================================================================
# stage_common.tcl    repairs and reports shared by the late stages
# ============================================================================

# ----------------------------------------------------------------------------
# Options of the place-and-route tool alone
# ----------------------------------------------------------------------------

set tool_cts_options  {}
set tool_hold_options {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Functional paths get the full margin and shift paths from QN to SI a
# smaller one. The SE pins and the buffer tree of scan_en are timed only
# while scan_en is freed from its case analysis.
# Repair resizes the cells along a path but leaves its end cell as it is, so
# registers and clock gates that end a failing path are moved to the faster
# twin of the same drive here (R to L, L to SL), one step a call.
proc faster_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_[dict get {R L L SL} $vt]
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc swap_ends_by_slack {margin sides} {
  set block [ord::get_db_block]
  set paths [find_timing_paths -path_delay max -group_path_count 100000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin]
  set swapped [dict create]
  foreach path $paths {
    foreach side $sides {
      set pin [get_property $path $side]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $swapped $name] || [string match spare_* $name]} {
        continue
      }
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {![regexp {^(ICG|SDFH|DFFH)} $master]} {
        continue
      }
      set twin [faster_twin $master]
      if {$twin ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $twin]
        dict set swapped $name $twin
      }
    }
  }
  puts [format "swap_ends_by_slack: %d of %d ends within %.1f ps moved to a faster Vt" \
    [dict size $swapped] [llength $paths] $margin]
  return [dict size $swapped]
}

# The kit's delay cells are barred with the other fractional drives, but hold
# repair may use them: one delay cell replaces a chain of buffers, and the
# chains on the input buses switch with every data change, even at idle.
proc repair_hold {margin scan_margin} {
  global scan_enable_port hold_delay_cells tool_hold_options scan_enable_early
  unset_dont_use $hold_delay_cells
  set scan_inputs [get_pins -hierarchical */SI]
  set_false_path -hold -to $scan_inputs
  repair_timing -hold -hold_margin $margin {*}$tool_hold_options
  unset_path_exceptions -hold -to $scan_inputs

  unset_case_analysis [get_ports $scan_enable_port]
  if {$scan_enable_early > 0} {
    set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$scan_enable_early}] [get_ports $scan_enable_port]
  }
  repair_timing -hold -hold_margin $scan_margin {*}$tool_hold_options
  if {$scan_enable_early > 0} {
    set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports $scan_enable_port]
  }
  set_case_analysis 0 [get_ports $scan_enable_port]
  set_dont_use $hold_delay_cells
}

# ----------------------------------------------------------------------------
# Scan enable root delay
# ----------------------------------------------------------------------------

# Release 1.5: the scan enable's hold in shift mode counts from sign-off's
# reference register, which the clock reaches before the mean. Delay cells at
# the root of the scan enable tree give every end that allowance at once, so
# that no repair pads the ends one by one.
proc scan_enable_root_delay {target parasitics} {
  global scan_enable_port scan_enable_early scan_enable_root_limit scan_enable_delay_cell timing_scenes
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set port  [$block findBTerm $scan_enable_port]
  set box   [$port getBBox]
  set at    [list [expr {double([$box xMin]) / $dbu - 1.0}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  set fast  [lindex $timing_scenes 1]

  unset_case_analysis [get_ports $scan_enable_port]
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$scan_enable_early}] [get_ports $scan_enable_port]
  unset_dont_use $scan_enable_delay_cell
  set chain {}
  while {1} {
    estimate_parasitics $parasitics
    set slack ""
    foreach path [find_timing_paths -from [get_ports $scan_enable_port] -path_delay min -scene $fast \
                    -group_path_count 1] {
      set path_slack [get_property $path slack]
      if {$slack eq "" || $path_slack < $slack} {
        set slack $path_slack
      }
    }
    if {$slack >= $target || [llength $chain] >= $scan_enable_root_limit} {
      break
    }
    lappend chain [insert_buffer -buffer_cell $scan_enable_delay_cell -net [[$port getNet] getName] \
      -location $at -buffer_name scan_en_delay -net_name scan_en_delay]
  }
  set_dont_use $scan_enable_delay_cell
  if {[llength $chain] > 0} {
    set_dont_touch $chain
  }
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports $scan_enable_port]
  set_case_analysis 0 [get_ports $scan_enable_port]
  puts [format "scan_enable_root_delay: %d delay cells, worst scan enable hold %.1f ps at %s with scan_en %.1f ps early" \
    [llength $chain] $slack $fast $scan_enable_early]
  return [llength $chain]
}

# ----------------------------------------------------------------------------
# SRAM read buffers
# ----------------------------------------------------------------------------

# A read pin of an SRAM whose farthest load lies more than
# sram_read_buffer_um away gets a buffer just outside the macro's halo, level
# with the pin, which then drives the pin's loads. The buffers are kept as
# they are.
proc buffer_sram_reads {} {
  global sram_master sram_read_buffer sram_read_buffer_um sram_halo
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set buffers {}
  set short 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      set reach 0.0
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] eq $inst} {
          continue
        }
        lassign [[$load getInst] getLocation] load_x load_y
        set distance [expr {double(abs($load_x - [$pin xMin]) + abs($load_y - [$pin yMin])) / $dbu}]
        set reach [expr {max($reach, $distance)}]
      }
      if {$reach <= $sram_read_buffer_um} {
        incr short
        continue
      }
      set x [expr {[$pin xMin] <= [$box xMin] ? double([$box xMin]) / $dbu - $sram_halo - 0.5
                                                : double([$box xMax]) / $dbu + $sram_halo + 0.5}]
      set y [expr {double([$pin yMin] + [$pin yMax]) / 2 / $dbu}]
      lappend buffers [insert_buffer -buffer_cell $sram_read_buffer -net [[$iterm getNet] getName] \
        -location [list $x $y] -buffer_name sram_read -net_name sram_read]
    }
  }
  if {[llength $buffers] > 0} {
    set_dont_touch $buffers
  }
  puts "buffer_sram_reads: [llength $buffers] $sram_read_buffer at the read pins, $short pins within $sram_read_buffer_um um of their loads left as they are"
}

# ----------------------------------------------------------------------------
# Routed repairs
# ----------------------------------------------------------------------------

# Sign-off's extraction reads hold at the SRAM data pins several ps below
# the flow's, so the SRAM clock pins carry more hold uncertainty in a routed
# repair
proc sram_hold_uncertainty {} {
  global sram_master sram_clock_pin eco_sram_hold_uncertainty
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend pins [get_pins [$inst getName]/$sram_clock_pin]
    }
  }
  set_clock_uncertainty -hold $eco_sram_hold_uncertainty $pins
}

# Worst hold at FF of the scan inputs and the scan enable ends, with scan_en
# free and taken early as in the repairs
proc scan_hold {} {
  global scan_enable_port scan_enable_early timing_scenes
  set fast [lindex $timing_scenes 1]
  unset_case_analysis [get_ports $scan_enable_port]
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$scan_enable_early}] [get_ports $scan_enable_port]
  set result {}
  foreach {name ends} [list "scan inputs" [get_pins -hierarchical */SI] "scan enable" [get_ports $scan_enable_port]] {
    set worst ""
    set option [expr {$name eq "scan inputs" ? "-to" : "-from"}]
    foreach path [find_timing_paths $option $ends -path_delay min -scene $fast -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend result $worst
  }
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports $scan_enable_port]
  set_case_analysis 0 [get_ports $scan_enable_port]
  return $result
}

# Release 1.5: after the functional repair, the scan paths are repaired for
# hold alone at their own small margin, with scan_en taken early
proc routed_scan_hold_repair {setup_margin scan_margin} {
  global scan_enable_port scan_enable_early
  lassign [scan_hold] inputs enable
  puts [format "routed_scan_hold_repair: scan inputs %.2f ps, scan enable %.2f ps at FF" $inputs $enable]
  if {$inputs >= $scan_margin && $enable >= $scan_margin} {
    return
  }
  unset_case_analysis [get_ports $scan_enable_port]
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$scan_enable_early}] [get_ports $scan_enable_port]
  set_false_path -setup -from [get_ports $scan_enable_port]
  tool_routed_repair $setup_margin $scan_margin
  unset_path_exceptions -setup -from [get_ports $scan_enable_port]
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports $scan_enable_port]
  set_case_analysis 0 [get_ports $scan_enable_port]
  lassign [scan_hold] inputs enable
  puts [format "routed_scan_hold_repair: after repair, scan inputs %.2f ps, scan enable %.2f ps at FF" $inputs $enable]
}

# ----------------------------------------------------------------------------
# Clock arrivals at register clock pins
# ----------------------------------------------------------------------------

# {clock {pin mid}} at one scene, mid being halfway between the early and the
# late arrival of the rising edge, as sign-off takes it
proc register_arrivals {pins scene} {
  set found [dict create]
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      dict set found $clock [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Rising-edge registers that the timer counts as the tree's sinks
proc tree_sinks {} {
  set sinks {}
  foreach pin [all_registers -edge_triggered -rise_clock [all_clocks] -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Registers that an input port reaches or that reach an output port
proc port_registers {} {
  set registers [dict create]
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  return $registers
}

proc report_clock_arrivals {file} {
  global timing_scenes
  set sinks     [tree_sinks]
  set on_ports  [port_registers]
  set out [open $file a]
  puts $out "\nclock      scene   sinks    mean     min     max  spread  port regs  worst off mean"
  close $out
  foreach scene $timing_scenes {
    dict for {clock pins} [register_arrivals $sinks $scene] {
      set times [dict values $pins]
      set mean  [mean_of $times]
      set worst 0.0
      set worst_pin ""
      set port_count 0
      dict for {pin time} $pins {
        set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
        if {![dict exists $on_ports $instance]} {
          continue
        }
        incr port_count
        if {abs($time - $mean) > abs($worst)} {
          set worst [expr {$time - $mean}]
          set worst_pin $pin
        }
      }
      set out [open $file a]
      puts $out [format "%-10s %-5s %7d %7.1f %7.1f %7.1f %7.1f  %9d  %+7.1f %s" \
        $clock $scene [llength $times] $mean [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
        $port_count $worst $worst_pin]
      close $out
    }
  }
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------

# Extracted wires of every timing scene, with the constraints
proc read_routed_timing {spef} {
  global timing_scenes spef_after_sdc
  set ::clock_tree_built 1
  if {$spef_after_sdc} {
    read_sdc $::env(SDC)
  }
  foreach scene $timing_scenes {
    read_spef -corner $scene $spef
  }
  if {!$spef_after_sdc} {
    read_sdc $::env(SDC)
  }
}

proc report_stage {stage parasitics} {
  global reports_dir timing_scenes report_path_count slvt_share_max
  set file $reports_dir/${stage}_timing.rpt

  set out [open $file w]
  puts $out "$stage: $parasitics, setup and hold at [join $timing_scenes { and }]\n"
  close $out

  report_worst_slack -max >> $file
  report_tns -max         >> $file
  report_worst_slack -min >> $file
  report_tns -min         >> $file
  foreach scene $timing_scenes {
    foreach side {max min} {
      set out [open $file a]
      puts $out "\n$side paths at $scene, worst of each group"
      close $out
      report_checks -path_delay $side -scenes $scene -group_path_count 1 -format end >> $file
    }
  }

  # Clocks
  foreach scene $timing_scenes {
    set out [open $file a]
    puts $out "\nclock latency and skew at $scene"
    close $out
    report_clock_latency -scenes $scene >> $file
    report_clock_skew -setup -scenes $scene >> $file
    report_clock_skew -hold  -scenes $scene >> $file
  }
  report_clock_arrivals $file

  # Limits
  set out [open $file a]
  puts $out "\nslew, capacitance and fanout"
  close $out
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

  # Size
  report_design_area >> $file
  set vt_count [dict create R 0 L 0 SL 0]
  set cells 0
  set physical 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr physical
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr vt_count $vt
      incr cells
    }
  }
  set out [open $file a]
  puts $out [format "cells      %7d, with %d taps and fillers beside them" $cells $physical]
  dict for {vt count} $vt_count {
    puts $out [format "cells %-2s   %7d  %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
  }
  set slvt_share [expr {double([dict get $vt_count SL]) / $cells}]
  if {$slvt_share > $slvt_share_max} {
    puts $out [format "SLVT at %.1f%% of cells, over its share of %.0f%%" \
      [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}]]
  }
  close $out

  # Worst paths
  report_checks -path_delay max -scenes [lindex $timing_scenes 0] -sort_by_slack \
    -group_path_count $report_path_count -endpoint_path_count 1 \
    -fields {slew capacitance fanout} >> $file
  report_checks -path_delay min -scenes [lindex $timing_scenes end] -sort_by_slack \
    -group_path_count 5 -endpoint_path_count 1 >> $file

  puts "$stage: report in $file"
}
