# ============================================================================
# utilization.tcl    core utilization of one layout stage
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl
source $script_dir/read_layout.tcl

proc um2 {box_area} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($box_area) / ($units * $units)}]
}

proc run_check {} {
  global core_utilization
  foreach name {UTIL_STAGE UTIL_DESIGN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set block [read_layout $::env(UTIL_DESIGN)]
  set core  [$block getCoreArea]
  set core_area [um2 [expr {[$core dx] * [$core dy]}]]
  if {$core_area <= 0} {
    error "$::env(UTIL_DESIGN) has no core area"
  }

  # Fill and decaps are left out, taps count as cells
  set cells  0.0
  set macros 0.0
  set count  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [um2 [expr {[$master getWidth] * [$master getHeight]}]]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $area}]
      incr count
    }
  }

  # The outline is sized for cells and SRAMs together over the core, so
  # that figure is the one held against the start
  set overall [expr {($cells + $macros) / $core_area}]
  set standard [expr {$cells / ($core_area - $macros)}]
  puts [format "utilization %-10s %6.1f%% of the core (start %.1f%%, %+.1f points), standard cells %.1f%% of the core less SRAMs" \
    $::env(UTIL_STAGE) [expr {100 * $overall}] [expr {100 * $core_utilization}] \
    [expr {100 * ($overall - $core_utilization)}] [expr {100 * $standard}]]
  puts [format "            %-10s %d cells %.1f um2, SRAMs %.1f um2, core %.1f um2" \
    $::env(UTIL_STAGE) $count $cells $macros $core_area]
}

if {[catch run_check result]} {
  puts "utilization: FAIL, $result"
  exit 1
}
puts "utilization: PASS, $::env(UTIL_STAGE) reported"
exit 0
