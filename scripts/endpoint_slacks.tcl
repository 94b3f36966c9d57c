# ============================================================================
# endpoint_slacks.tcl    slack of every near-critical endpoint
# ============================================================================
#
# Variables  SLACK_DB, SLACK_SDC, SLACK_SPEF, SLACK_OUT (tab-separated:
#            endpoint, slack in ps, startpoint, driver cells of the path's
#            three largest net delays), SLACK_WINDOW (ps, default 80),
#            SLACK_DELAY (max for setup, the default, or min for hold)

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set threads [expr {[info exists ::env(TARGET_THREADS)] ? $::env(TARGET_THREADS) : 4}]

foreach name {SLACK_DB SLACK_SDC SLACK_SPEF SLACK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "endpoint_slacks: FAIL, $name is not set"
    exit 1
  }
}
foreach name {SLACK_DB SLACK_SDC SLACK_SPEF} {
  if {![file readable $::env($name)]} {
    puts "endpoint_slacks: FAIL, cannot read $::env($name)"
    exit 1
  }
}
set window [expr {[info exists ::env(SLACK_WINDOW)] ? $::env(SLACK_WINDOW) : 80}]
set delay  [expr {[info exists ::env(SLACK_DELAY)] && $::env(SLACK_DELAY) ne "" ? $::env(SLACK_DELAY) : "max"}]
if {$delay ni {max min}} {
  puts "endpoint_slacks: FAIL, SLACK_DELAY is $delay, not max or min"
  exit 1
}

# The flow's corners, as its routed stages load them. The port loads of the
# constraints count only once the parasitics are read after them.
source $flow_dir/libraries.tcl
read_db $::env(SLACK_DB)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
foreach scene $timing_scenes {
  read_spef -corner $scene $::env(SLACK_SPEF)
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
             -unique_paths_to_endpoint -slack_max [expr {$window}]]
if {[llength $paths] == 0} {
  puts "endpoint_slacks: FAIL, no endpoint within $window ps"
  exit 1
}
set out [open $::env(SLACK_OUT) w]
puts $out "endpoint\tslack_ps\tstartpoint\twire_ps\tlongest_net\tnet_driver"
foreach path $paths {
  set end   [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]

  # The path's largest wire delay: arrival at a load pin less its driver's
  set wire 0.0
  set net ""
  set driver ""
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$previous ne "" && [get_property $pin direction] eq "input"} {
      set delay [expr {[get_property $point arrival] - [get_property $previous arrival]}]
      if {$delay > $wire} {
        set wire $delay
        set net [get_full_name [get_nets -of_objects $pin]]
        set driver [get_full_name [get_property $previous pin]]
      }
    }
    set previous $point
  }
  puts $out [format "%s\t%.2f\t%s\t%.2f\t%s\t%s" $end $slack $start $wire $net $driver]
}
close $out
puts "endpoint_slacks: [llength $paths] endpoints within $window ps in $::env(SLACK_OUT)"
