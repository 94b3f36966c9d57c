# ============================================================================
# eco.tcl    metal-only change of release 1.3 through its spares
# ============================================================================

set flow_dir [file normalize flow]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/stage_common.tcl

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
load_parasitics_model

set reports_dir $results_dir/reports
set final_dir   $results_dir/final
file mkdir $reports_dir $final_dir
set block [ord::get_db_block]

# The change's global routes are kept low; the detailed router may still
# detour on any signal layer
set eco_layers $::env(ECO_LAYERS)
set_routing_layers -signal $eco_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Connection list
# ----------------------------------------------------------------------------

# Names in the database carry the escapes of the DEF
set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set inst_by_name [string map {\\ {}} [$inst getName]] $inst
}
set net_by_name [dict create]
foreach net [$block getNets] {
  dict set net_by_name [string map {\\ {}} [$net getName]] $net
}

set connections {}
set list_file [open $::env(ECO_CONNECTIONS)]
gets $list_file header
if {$header ne "cell,pin,old_net,new_net,reason"} {
  error "eco2: unexpected header in $::env(ECO_CONNECTIONS): $header"
}
while {[gets $list_file line] >= 0} {
  if {$line eq ""} {
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] < 5} {
    error "eco2: short line in the connection list: $line"
  }
  lappend connections [lrange $fields 0 3]
}
close $list_file
puts "eco2: [llength $connections] connections"

# Setup at the slow corner and hold at the fast one of each path that the
# change makes: into the flags, their gates, the two read data bits, and
# out to the response ports
proc report_new_paths {file} {
  close [open $file w]
  foreach pin {
    spare_b00_hi_cflop_0/D  spare_b00_hi_cicg_0/ENA
    spare_b00_lo_cflop_0/D  spare_b00_lo_cicg_0/ENA
    u_csr_regs.u_axi.csr_rdata[0]$_DFF_P_/D
    u_csr_regs.u_axi.csr_rdata[1]$_DFF_P_/D
  } {
    foreach {side scene} {max ss min ff} {
      report_checks -to [get_pins [string map {[ \\[ ] \\]} $pin]] -path_delay $side -scenes $scene \
        -fields {slew capacitance fanout} >> $file
    }
  }
  foreach port {csr_bresp\[1\] csr_rresp\[1\]} {
    foreach {side scene} {max ss min ff} {
      report_checks -to [get_ports $port] -path_delay $side -scenes $scene \
        -fields {slew capacitance fanout} >> $file
    }
  }
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

global_route -start_incremental

# Nets that lose a pin are routed anew; nets that only gain one keep their
# wires, and the router goes on from them
set touched [dict create]
set losing  [dict create]
proc touch {net {lost 0}} {
  global touched losing
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
    if {$lost} {
      dict set losing [$net getName] $net
    }
  }
}

# Every old net must be the one the list names, so that the list cannot be
# applied to a database other than release 1.3's
foreach connection $connections {
  lassign $connection cell pin old_name new_name
  if {![dict exists $inst_by_name $cell]} {
    error "eco2: no cell $cell"
  }
  set inst  [dict get $inst_by_name $cell]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2: $cell has no pin $pin"
  }
  set old [$iterm getNet]
  set found [expr {$old eq "NULL" ? "-" : [string map {\\ {}} [$old getName]]}]
  if {$found ne $old_name} {
    error "eco2: $cell/$pin is on $found, the list says $old_name"
  }

  if {![dict exists $net_by_name $new_name]} {
    if {![string match eco2_* $new_name]} {
      error "eco2: no net $new_name"
    }
    dict set net_by_name $new_name [odb::dbNet_create $block $new_name]
  }
  set new [dict get $net_by_name $new_name]

  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old 1
    $iterm disconnect
  }
  $new setDoNotTouch 0
  $iterm connect $new
  touch $new
}

set edits [open $reports_dir/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $edits $name
}
close $edits
puts "eco2: [dict size $touched] nets touched, [dict size $losing] of them losing a pin"

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

# No cell is added, moved or resized, so cells and fill stay as they are
dict for {name net} $losing {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Each new path's hold at the fast corner on global routes, before the
# detailed route fixes the wires
estimate_parasitics -global_routing
report_new_paths $reports_dir/eco_paths_groute.rpt

# The router's range stays the flow's, since a lower top layer would route
# every net above it anew
detailed_route \
  -output_drc $reports_dir/eco_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -verbose 1

write_db  $final_dir/$top_module.odb
write_def $final_dir/$top_module.def

# ----------------------------------------------------------------------------
# Checks and timing on extracted wires
# ----------------------------------------------------------------------------

check_placement -report_file_name $reports_dir/final_placement.rpt
set antenna_count [check_antennas -report_file $reports_dir/final_antenna.rpt]

extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/$top_module.spef
foreach scene $timing_scenes {
  read_spef -corner $scene $final_dir/$top_module.spef
}
read_sdc $::env(SDC)
report_stage final "extracted parasitics"
set out [open $reports_dir/final_timing.rpt a]
puts $out "\nantenna violations $antenna_count"
close $out

report_new_paths $reports_dir/eco_paths.rpt

write_verilog -remove_cells $filler_masters $final_dir/$top_module.v
