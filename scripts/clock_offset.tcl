# ============================================================================
# clock_offset.tcl    offset window between the two clock pins
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

# Worst slack of one kind on the paths from one clock to the other
proc worst_slack {from to kind} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $kind \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no $kind path from $from to $to"
  }
  set slack [get_property [lindex $paths 0] slack]
  if {$slack eq "" || $slack eq "INF"} {
    error "no $kind slack from $from to $to"
  }
  return $slack
}

proc run_offset {} {
  global flow_dir corners

  foreach name {OFFSET_DB OFFSET_CORNER OFFSET_SDC OFFSET_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set corner $::env(OFFSET_CORNER)
  if {![dict exists $corners $corner]} {
    error "corner $corner is not one of [dict keys $corners]"
  }
  foreach file [list $::env(OFFSET_DB) $::env(OFFSET_SDC) $::env(OFFSET_SPEF)] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }

  # One corner a session, so the fast corner is not timed with slow delays
  set corners [list $corner [dict get $corners $corner]]
  uplevel #0 [list source $flow_dir/libraries.tcl]
  read_db $::env(OFFSET_DB)
  set ::clock_tree_built 1
  read_sdc $::env(OFFSET_SDC)
  read_spef $::env(OFFSET_SPEF)
  puts "clock_offset: $::env(OFFSET_DB) at $corner, SPEF $::env(OFFSET_SPEF)"

  # A cfg_clk edge later than core_clk's by d gives the core_clk to cfg_clk
  # paths d more setup and d less hold, and the cfg_clk to core_clk paths d
  # less setup and d more hold
  set core_cfg_setup [worst_slack core_clk cfg_clk max]
  set core_cfg_hold  [worst_slack core_clk cfg_clk min]
  set cfg_core_setup [worst_slack cfg_clk core_clk max]
  set cfg_core_hold  [worst_slack cfg_clk core_clk min]
  set early [expr {min($core_cfg_setup, $cfg_core_hold)}]
  set late  [expr {min($core_cfg_hold, $cfg_core_setup)}]

  puts [format "offset %s  core_clk to cfg_clk  setup %+.1f ps  hold %+.1f ps" $corner $core_cfg_setup $core_cfg_hold]
  puts [format "offset %s  cfg_clk to core_clk  setup %+.1f ps  hold %+.1f ps" $corner $cfg_core_setup $cfg_core_hold]
  puts [format "offset %s  window: cfg_clk early by up to %.1f ps, late by up to %.1f ps" $corner $early $late]
  if {$early < 0 || $late < 0} {
    puts "FAIL  offset $corner: no window, a path between the clocks misses at zero offset"
    return 1
  }
  return 0
}

if {[catch {run_offset} status]} {
  puts "clock_offset: FAIL, $status"
  exit 1
}
exit $status
