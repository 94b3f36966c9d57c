# ============================================================================
# read_nets.tcl    SRAM read nets: capacitance and setup slack
# ============================================================================
#
# Variables  READ_DB, READ_SDC, READ_SPEF

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set threads [expr {[info exists ::env(TARGET_THREADS)] ? $::env(TARGET_THREADS) : 4}]

foreach name {READ_DB READ_SDC READ_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "read_nets: FAIL, $name is not set or cannot be read"
    exit 1
  }
}

set corners {ss SS}
source $flow_dir/libraries.tcl
read_db $::env(READ_DB)
set ::clock_tree_built 1
read_sdc $::env(READ_SDC)
read_spef $::env(READ_SPEF)

# ----------------------------------------------------------------------------
# Nets by macro
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set corner [lindex [sta::corners] 0]
set all_caps {}
puts [format "%-58s %5s %8s %8s %8s %9s" macro nets "mean fF" "max fF" "loads" "slack ps"]
foreach inst [lsort -dictionary -index 0 [lmap inst [$block getInsts] {list [$inst getName] $inst}]] {
  lassign $inst name inst
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set caps {}
  set loads 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match rd_out* $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [get_nets -of_objects [get_pins $name/$pin]]
    lappend caps [get_property $net capacitance]
    incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
  }
  set slack [get_property [lindex [find_timing_paths -through [get_pins $name/rd_out*] -path_delay max] 0] slack]
  set mean [expr {[tcl::mathop::+ {*}$caps] / [llength $caps]}]
  lappend all_caps {*}$caps
  puts [format "%-58s %5d %8.2f %8.2f %8d %9.1f" [string map {\\ {}} $name] [llength $caps] $mean \
    [tcl::mathfunc::max {*}$caps] $loads $slack]
}
if {[llength $all_caps] == 0} {
  puts "read_nets: FAIL, no read nets of $sram_master"
  exit 1
}
puts [format "read_nets: %d nets, mean %.2f fF" [llength $all_caps] [expr {[tcl::mathop::+ {*}$all_caps] / [llength $all_caps]}]]
