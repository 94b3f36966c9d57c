# ============================================================================
# write_netlist.tcl    Verilog netlist of a layout database
# ============================================================================

foreach name {NETLIST_DB NETLIST_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "write_netlist: FAIL, $name is not set"
    exit 1
  }
}
if {[catch {read_db $::env(NETLIST_DB)} message]} {
  puts "write_netlist: FAIL, cannot read $::env(NETLIST_DB) ($message)"
  exit 1
}
file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog $::env(NETLIST_OUT)
