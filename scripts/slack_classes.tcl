# ============================================================================
# slack_classes.tcl    setup endpoint slack by path class, one corner
# ============================================================================
#
# Reads a layout database (placed, clock tree or routed), the functional
# constraints and, if given, extracted parasitics, and sorts every setup
# endpoint with less than CLASS_WINDOW ps of slack into a path class by its
# worst path's startpoint and endpoint. For each class it counts the
# endpoints below 0, -25 and -50 ps and prints its worst paths in full.
#
# Variables  CLASS_DB, CLASS_SDC (functional constraints), CLASS_SPEF (may be
#            empty: placement estimates then), CLASS_OUT (report),
#            CLASS_TREE (1 once the clock tree is built), CLASS_WINDOW (ps,
#            default 60), CLASS_PATHS (worst paths a class, default 2)

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set threads [expr {[info exists ::env(TARGET_THREADS)] ? $::env(TARGET_THREADS) : 4}]

foreach name {CLASS_DB CLASS_SDC CLASS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "slack_classes: FAIL, $name is not set"
    exit 1
  }
}
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set window    [env_or CLASS_WINDOW 60]
set per_class [env_or CLASS_PATHS 2]
set spef      [env_or CLASS_SPEF ""]

# Setup binds at the slow corner: only it is loaded
set corners {ss SS}
source $flow_dir/libraries.tcl
read_db $::env(CLASS_DB)
if {[env_or CLASS_TREE 0]} { set ::clock_tree_built 1 }
read_sdc $::env(CLASS_SDC)
load_parasitics_model
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Classes, first match wins
# ----------------------------------------------------------------------------

# Each class: name, what it matches (start or end), pattern on the pin or
# port name, and a description for the report
set classes {
  sram_read   start {^u_map_buffer\..*u_macro/}           "SRAM read: from an SRAM's data output"
  sram_write  end   {^u_map_buffer\..*u_macro/}           "SRAM address, data and enables"
  port_in     start {^[^/]+$}                               "from an input port"
  port_out    end   {^[^/]+$}                               "to an output port"
  cfg         any   {^u_csr_regs\.|^u_status_counters\.}      "register file and counters (cfg_clk)"
  lane        any   {^g_lane\[}                             "lane arithmetic"
  row         any   {^u_row_control\.|^u_row_param_read\.|^g_pair\[} "row control and parameter reads"
  sheet       any   {^u_sheet_align\.}                       "sheet loop and alignment"
  fifo        any   {^u_output_fifo\.|^u_beat_sideband\.}     "output FIFO and beat sideband"
  other       any   {.}                                     "the rest"
}

proc classify {start end} {
  global classes
  foreach {name side pattern text} $classes {
    switch $side {
      start { if {[regexp $pattern $start]} { return $name } }
      end   { if {[regexp $pattern $end]} { return $name } }
      any   { if {[regexp $pattern $start] || [regexp $pattern $end]} { return $name } }
    }
  }
  return other
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

set paths [find_timing_paths -path_delay max -group_path_count 200000 \
             -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max [expr {$window * 1.0}]]

foreach {name side pattern text} $classes {
  set count($name) 0
  set below0($name) 0
  set below25($name) 0
  set below50($name) 0
  set worst($name) {}
}
set total 0
set unread 0
foreach path $paths {
  set start_pin [get_property $path startpoint]
  set end_pin   [get_property $path endpoint]
  set slack     [get_property $path slack]
  if {$start_pin eq "" || $end_pin eq "" || $slack eq ""} {
    incr unread
    continue
  }
  set start [get_full_name $start_pin]
  set end   [get_full_name $end_pin]
  set class [classify $start $end]
  incr total
  incr count($class)
  if {$slack < 0}   { incr below0($class) }
  if {$slack < -25} { incr below25($class) }
  if {$slack < -50} { incr below50($class) }
  lappend worst($class) [list $slack $start $end $path]
}

# Paths come by group, not by slack
foreach {name side pattern text} $classes {
  set worst($name) [lrange [lsort -real -index 0 $worst($name)] 0 [expr {$per_class - 1}]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set out [open $::env(CLASS_OUT) w]
proc say {text} {
  global out
  puts $out $text
  puts $text
}

say "slack_classes: [file tail $::env(CLASS_DB)], SS, [expr {$spef ne "" ? "extracted" : "placement estimate"}],\
 endpoints within $window ps: $total"
say [format "%-11s %9s %7s %8s %8s  %-10s %s" class endpoints "< 0" "< -25" "< -50" worst description]
set sum0 0
set sum25 0
set sum50 0
foreach {name side pattern text} $classes {
  set first [lindex $worst($name) 0]
  set worst_text [expr {$first eq "" ? "-" : [format "%+.1f" [lindex $first 0]]}]
  say [format "%-11s %9d %7d %8d %8d  %-10s %s" $name $count($name) $below0($name) \
         $below25($name) $below50($name) $worst_text $text]
  incr sum0 $below0($name)
  incr sum25 $below25($name)
  incr sum50 $below50($name)
}
say [format "%-11s %9d %7d %8d %8d" total $total $sum0 $sum25 $sum50]
say "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, total negative slack\
 [sta::format_time [sta::total_negative_slack_cmd max] 0] ps"

foreach {name side pattern text} $classes {
  foreach item $worst($name) {
    lassign $item slack start end path
    puts $out "\n==== $name: [format %+.1f $slack] ps, $start -> $end"
    close $out
    report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] \
      -fields {fanout cap slew} -digits 1 >> $::env(CLASS_OUT)
    set out [open $::env(CLASS_OUT) a]
  }
}
close $out

if {$unread} {
  puts "slack_classes: FAIL, $unread paths without a startpoint, endpoint or slack"
  exit 1
}
exit 0
