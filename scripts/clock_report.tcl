# ============================================================================
# clock_report.tcl    clock tree insertion, skew and port spread
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set threads [expr {[info exists ::env(TARGET_THREADS)] ? $::env(TARGET_THREADS) : 4}]

set skew_limit       60.0
set insertion_limits {core_clk 380.0 cfg_clk 450.0}
# 5% of the core_clk period from the mean, 34 ps at 678 ps
set port_spread      [expr {[info exists ::env(CLOCK_PORT_SPREAD)] ? $::env(CLOCK_PORT_SPREAD) : 34.0}]

set failures 0
proc miss {text} {
  global failures
  incr failures
  puts "FAIL  $text"
}
proc pass {text} {
  puts "pass  $text"
}
proc note {text} {
  puts "note  $text"
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]
}

proc run_report {} {
  global flow_dir corners skew_limit insertion_limits port_spread

  # --------------------------------------------------------------------------
  # Inputs
  # --------------------------------------------------------------------------

  foreach name {CLOCK_DB CLOCK_CORNER CLOCK_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set corner $::env(CLOCK_CORNER)
  if {![dict exists $corners $corner]} {
    error "corner $corner is not one of [dict keys $corners]"
  }
  foreach file [list $::env(CLOCK_DB) $::env(CLOCK_SDC)] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }

  # One corner a session, so pin properties hold that corner's times
  set corners [list $corner [dict get $corners $corner]]
  uplevel #0 [list source $flow_dir/libraries.tcl]
  read_db $::env(CLOCK_DB)

  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_SDC)
  load_parasitics_model

  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "SPEF $::env(CLOCK_SPEF)"
  } elseif {![catch {estimate_parasitics -global_routing}]} {
    set parasitics "global route estimate"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  puts "clock_report: $::env(CLOCK_DB) at $corner, $parasitics"

  set block [ord::get_db_block]

  # --------------------------------------------------------------------------
  # Registers and port paths
  # --------------------------------------------------------------------------

  # Arrivals are the midpoint of early and late, so the OCV derates cancel
  # and the figures belong to the tree alone
  set macro_names [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macro_names [string map {\\ {}} [$inst getName]] 1
    }
  }

  set sinks  [dict create]
  set macros [dict create]
  foreach clock {core_clk cfg_clk} {
    set arrivals [dict create]
    dict set macros $clock {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
      set cell [get_cells -of_objects $pin]
      set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
      if {[dict exists $macro_names [get_full_name $cell]]} {
        dict lappend macros $clock $time
      } else {
        dict set arrivals [get_full_name $cell] [list $time [get_full_name $pin]]
      }
    }
    dict set sinks $clock $arrivals
  }

  set on_port_path [dict create]
  set ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    dict set on_port_path [get_full_name [get_cells -of_objects [get_property $end endpoint]]] 1
  }
  set starts [find_timing_paths -to [all_outputs] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $starts {
    dict set on_port_path [get_full_name [get_cells -of_objects [get_property $end startpoint]]] 1
  }

  # --------------------------------------------------------------------------
  # Per clock
  # --------------------------------------------------------------------------

  foreach clock {core_clk cfg_clk} {
    set arrivals [dict get $sinks $clock]
    set count [dict size $arrivals]
    if {$count == 0} {
      miss "$clock at $corner: no register clock pins"
      continue
    }

    # A built tree leaves the port driving buffers alone
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      miss "$clock: no port or no net on it"
      continue
    }
    set direct 0
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer [[[$iterm getInst] getMaster] getName]]} {
        incr direct
      }
    }
    if {$direct > 0} {
      miss "$clock: no clock tree, the port drives $direct clock pins with no buffer between"
    }

    set times [lsort -real [lmap {name entry} $arrivals {lindex $entry 0}]]
    set earliest  [lindex $times 0]
    set latest    [lindex $times end]
    set mean      [expr {[tcl::mathop::+ {*}$times] / $count}]
    set skew      [expr {$latest - $earliest}]

    set limit [dict get $insertion_limits $clock]
    set text [format "%s at %s: insertion %.1f ps over %d registers, limit %.0f ps" \
      $clock $corner $latest $count $limit]
    if {$latest > $limit} { miss $text } else { pass $text }

    set text [format "%s at %s: skew %.1f ps (%.1f to %.1f ps), limit %.0f ps" \
      $clock $corner $skew $earliest $latest $skew_limit]
    if {$skew > $skew_limit} { miss $text } else { pass $text }

    # SRAM clock pins stay out of the figures above and are shown apart
    set times [lsort -real [dict get $macros $clock]]
    if {[llength $times] > 0} {
      note [format "%s at %s: %d SRAM clock pins from %.1f to %.1f ps" \
        $clock $corner [llength $times] [lindex $times 0] [lindex $times end]]
    }

    # Registers on port paths against the clock's mean arrival
    set offsets {}
    dict for {name entry} $arrivals {
      if {[dict exists $on_port_path $name]} {
        lappend offsets [list [expr {[lindex $entry 0] - $mean}] $name]
      }
    }
    if {[llength $offsets] == 0} {
      miss "$clock at $corner: no register on a port path"
      continue
    }
    set offsets [lsort -real -index 0 $offsets]
    set low  [lindex $offsets 0]
    set high [lindex $offsets end]
    set outside {}
    foreach entry $offsets {
      if {abs([lindex $entry 0]) > $port_spread} {
        lappend outside $entry
      }
    }
    set text [format "%s at %s: %d port-path registers from %+.1f to %+.1f ps of the mean %.1f ps, limit %.0f ps" \
      $clock $corner [llength $offsets] [lindex $low 0] [lindex $high 0] $mean $port_spread]
    if {[llength $outside] > 0} {
      miss "$text, [llength $outside] outside"
      set worst [lsort -real -decreasing -index 0 [lmap entry $outside {
        list [expr {abs([lindex $entry 0])}] [lindex $entry 0] [lindex $entry 1]
      }]]
      foreach entry [lrange $worst 0 4] {
        puts [format "        %+7.1f ps  %s" [lindex $entry 1] [lindex $entry 2]]
      }
    } else {
      pass $text
    }

    # Clock pin slew over the whole tree, buffers and gates included
    set worst_slew 0.0
    set worst_pin ""
    set pins 0
    foreach pin [get_fanout -from [get_ports $clock] -trace_arcs all] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      incr pins
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin  [get_full_name $pin]
      }
    }
    set limit [clock_slew_limit $clock]
    set text [format "%s at %s: clock pin slew up to %.1f ps over %d pins, at %s" \
      $clock $corner $worst_slew $pins $worst_pin]
    if {$limit eq ""} {
      note "$text, no clock-path transition limit in the SDC"
    } elseif {$worst_slew > $limit} {
      miss "$text, limit $limit ps"
    } else {
      pass "$text, limit $limit ps"
    }
  }
}

# The SDC's set_max_transition -clock_path for a clock, if any. OpenSTA keeps
# the limit but offers no command that reads it back, so the SDC files are
# searched.
proc clock_slew_limit {clock} {
  set limit ""
  foreach file [split $::env(CLOCK_SDC_FILES)] {
    if {$file eq "" || ![file readable $file]} {
      continue
    }
    set stream [open $file]
    foreach line [split [read $stream] \n] {
      if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> words]
          && [string match *-clock_path* $words]
          && ([string match *all_clocks* $words] || [string match *$clock* $words])
          && [regexp {(?:^|\s)([0-9.]+)(?:\s|$)} $words -> value]} {
        set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
      }
    }
    close $stream
  }
  return $limit
}

if {![info exists ::env(CLOCK_SDC_FILES)]} {
  set ::env(CLOCK_SDC_FILES) [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : ""}]
}

if {[catch run_report message]} {
  puts "FAIL  clock_report: $message"
  puts "clock_report: FAIL, the report could not run"
  exit 1
}
if {$failures > 0} {
  puts "clock_report: FAIL at $::env(CLOCK_CORNER), $failures limits missed"
  exit 1
}
puts "clock_report: PASS at $::env(CLOCK_CORNER)"
exit 0
