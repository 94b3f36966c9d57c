# ============================================================================
# power_ratios.tcl    idle and quarter load against full load power
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set threads [expr {[info exists ::env(TARGET_THREADS)] ? $::env(TARGET_THREADS) : 4}]

set runs {
  workload     "full load"        {}
  quarter_load "one beat in four" 0.40
  idle         "idle"             0.15
}
# POWER_RUNS may replace the list (run, label, limit or {} for none), and
# POWER_RUN_SCOPES name a run's scope where it is not POWER_SCOPE
if {[info exists ::env(POWER_RUNS)] && $::env(POWER_RUNS) ne ""} {
  set runs $::env(POWER_RUNS)
}

# A release may hold idle to its own limit (release 1.5: 10%)
if {[info exists ::env(POWER_IDLE_LIMIT)] && $::env(POWER_IDLE_LIMIT) ne ""} {
  set index [lsearch -exact $runs idle]
  if {$index < 0 || $index % 3 != 0} {
    error "POWER_IDLE_LIMIT is set, but the run list has no idle run"
  }
  lset runs [expr {$index + 2}] $::env(POWER_IDLE_LIMIT)
}
set power_corner       {tt TT}
set annotated_min      0.95

set failures 0
proc miss {text} {
  global failures
  incr failures
  puts "FAIL  $text"
}

# Standard-cell power is the total less the SRAMs
proc standard_cell_power {} {
  with_output_to_variable text {report_power -digits 5}
  set groups [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
           -> group internal switching leakage total]} {
      dict set groups $group [expr {$total * 1e3}]
    }
  }
  foreach group {Total Macro} {
    if {![dict exists $groups $group]} {
      error "report_power gave no $group line"
    }
  }
  dict set groups Standard [expr {[dict get $groups Total] - [dict get $groups Macro]}]
  return $groups
}

proc annotated_share {} {
  with_output_to_variable text {report_activity_annotation}
  set counts [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\w+)\s+([0-9]+)\s*$} $line -> source count]} {
      dict set counts $source $count
    }
  }
  set all [tcl::mathop::+ 0 {*}[dict values $counts]]
  if {$all == 0} {
    error "no pins counted by report_activity_annotation"
  }
  set missing [expr {[dict exists $counts unannotated] ? [dict get $counts unannotated] : 0}]
  return [expr {1.0 - double($missing) / $all}]
}

proc run_report {} {
  global flow_dir corners power_corner runs annotated_min

  foreach name {POWER_DB POWER_SDC POWER_VCD_DIR POWER_SCOPE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  foreach file [list $::env(POWER_DB) $::env(POWER_SDC)] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  if {[llength $runs] % 3 != 0 || "workload" ni [lmap {run label limit} $runs {set run}]} {
    error "the run list needs three fields for each run, and a workload run: $runs"
  }
  foreach {run label limit} $runs {
    if {![file readable $::env(POWER_VCD_DIR)/$run.vcd]} {
      error "cannot read $::env(POWER_VCD_DIR)/$run.vcd"
    }
  }

  set corners $power_corner
  uplevel #0 [list source $flow_dir/libraries.tcl]
  read_db $::env(POWER_DB)
  read_sdc $::env(POWER_SDC)
  load_parasitics_model
  if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "SPEF $::env(POWER_SPEF)"
  } elseif {![catch {estimate_parasitics -global_routing}]} {
    set parasitics "global route estimate"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  puts "power_ratios: $::env(POWER_DB) at [lindex $power_corner 0], $parasitics"

  # Every dump names every net of the same netlist, so each read replaces
  # the activity of every pin
  set results [dict create]
  foreach {run label limit} $runs {
    set scope $::env(POWER_SCOPE)
    if {[info exists ::env(POWER_RUN_SCOPES)] && [dict exists $::env(POWER_RUN_SCOPES) $run]} {
      set scope [dict get $::env(POWER_RUN_SCOPES) $run]
    }
    read_vcd -nets -scope $scope $::env(POWER_VCD_DIR)/$run.vcd
    set share [annotated_share]
    if {$share < $annotated_min} {
      error [format "%s: the dump gives %.1f%% of the pins their activity" $run [expr {100 * $share}]]
    }
    dict set results $run [standard_cell_power]
  }

  puts ""
  puts [format "  %-18s %9s %9s %9s %9s %9s %7s %6s" run "seq mW" "comb mW" "clock mW" "SRAM mW" "cells mW" share limit]
  set full [dict get $results workload Standard]
  if {$full <= 0} {
    error "no standard-cell power at full load"
  }
  set verdicts {}
  foreach {run label limit} $runs {
    set groups [dict get $results $run]
    set share [expr {[dict get $groups Standard] / $full}]
    puts [format "  %-18s %9.3f %9.3f %9.3f %9.3f %9.3f %6.1f%% %6s" $label \
      [dict get $groups Sequential] [dict get $groups Combinational] [dict get $groups Clock] \
      [dict get $groups Macro] [dict get $groups Standard] [expr {100 * $share}] \
      [expr {$limit eq "" ? "" : [format "%.0f%%" [expr {100 * $limit}]]}]]
    if {$limit ne ""} {
      lappend verdicts $label $share $limit
    }
  }
  puts ""
  foreach {label share limit} $verdicts {
    set text [format "%s standard-cell power %.1f%% of full load, limit %.0f%%" \
      $label [expr {100 * $share}] [expr {100 * $limit}]]
    if {$share > $limit} {
      miss $text
    } else {
      puts "pass  $text"
    }
  }
}

if {[catch run_report message]} {
  puts "FAIL  power_ratios: $message"
  puts "power_ratios: FAIL, the report could not run"
  exit 1
}
if {$failures > 0} {
  puts "power_ratios: FAIL, $failures limits missed"
  exit 1
}
puts "power_ratios: PASS"
exit 0
