# ============================================================================
# vt_share.tcl    threshold voltage mix and SLVT share
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl
source $script_dir/read_layout.tcl

set vt_names {R RVT L LVT SL SLVT}

proc run_check {} {
  global vt_names slvt_share_max
  if {![info exists ::env(VT_DESIGN)] || $::env(VT_DESIGN) eq ""} {
    error "VT_DESIGN is not set"
  }
  set block [read_layout $::env(VT_DESIGN)]

  # Taps, fill and decaps carry no logic, so they stay out of the count
  set counts [dict create R 0 L 0 SL 0]
  set other 0
  set left_out 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      incr left_out
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    } else {
      incr other
    }
  }
  set total [expr {[tcl::mathop::+ {*}[dict values $counts]] + $other}]
  if {$total == 0} {
    error "no standard cells in $::env(VT_DESIGN)"
  }

  puts "vt_share: $::env(VT_DESIGN)"
  puts [format "  %-6s %8s %7s" Vt cells share]
  foreach vt {L R SL} {
    set count [dict get $counts $vt]
    puts [format "  %-6s %8d %6.1f%%" [dict get $vt_names $vt] $count [expr {100.0 * $count / $total}]]
  }
  if {$other > 0} {
    puts [format "  %-6s %8d %6.1f%%" other $other [expr {100.0 * $other / $total}]]
  }
  puts [format "  %-6s %8d   (%d taps, fill and decaps left out)" total $total $left_out]

  set share [expr {double([dict get $counts SL]) / $total}]
  return [list $share [format "SLVT %.1f%% of %d cells, limit %.0f%%" \
    [expr {100 * $share}] $total [expr {100 * $slvt_share_max}]]]
}

if {[catch run_check result]} {
  puts "vt_share: FAIL, $result"
  exit 1
}
lassign $result share text
if {$share > $slvt_share_max} {
  puts "vt_share: FAIL, $text"
  exit 1
}
puts "vt_share: PASS, $text"
exit 0
