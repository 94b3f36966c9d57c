# ============================================================================
# trial.tcl    metal-only change through spares on a scratch copy
# ============================================================================

# The change: a write whose address has bit 11 set (0x800 and up, outside
# the register map) answers SLVERR on csr_bresp[1] until its response is
# taken. One cfg_clk spare flop behind its spare clock gate holds the flag.
#
#   set    = csr_awvalid & csr_awready & csr_awaddr[11]
#   enable = set | (csr_bvalid & csr_bready) | cfg reset
#   D      = set & ~cfg reset
#   csr_bresp[1] = flag

set flow_dir [file normalize flow]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/stage_common.tcl

read_db $::env(TRIAL_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
load_parasitics_model

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set trial_dir   $::env(TRIAL_DIR)
set reports_dir $trial_dir
file mkdir $trial_dir
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets of the change
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# An input port's net inside its port buffer, which hold repair may have
# made a delay cell
proc input_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
    return [[$buffer findITerm Y] getNet]
  }
  return $net
}

# An output port's net ahead of its port buffer
proc output_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    return [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc find_inst {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "trial: no instance $name"
}

set aw_valid   [input_net  csr_awvalid]
set aw_ready   [output_net csr_awready]
set aw_top     [input_net  "csr_awaddr\[11\]"]
set b_valid    [output_net csr_bvalid]
set b_ready    [input_net  csr_bready]
set cfg_reset  [[[find_inst {u_cfg_reset.g_levels.level_q[0]$_DFF_P_}] findITerm QN] getNet]

set slverr_buffer [[driver_of [[$block findBTerm "csr_bresp\[1\]"] getNet]] getInst]
if {![string match BUF* [[$slverr_buffer getMaster] getName]]} {
  error "trial: csr_bresp\[1\] has no port buffer"
}

# ----------------------------------------------------------------------------
# Cluster nearest the response port
# ----------------------------------------------------------------------------

lassign [$slverr_buffer getLocation] port_x port_y
set cluster ""
set best ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_cicg_0$} [$inst getName] -> name]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
  if {$best eq "" || $distance < $best} {
    set best $distance
    set cluster $name
  }
}
puts [format "trial: cluster %s, %.1f um from the port buffer of csr_bresp\[1\]" \
  $cluster [expr {double($best) / [$block getDbUnitsPerMicron]}]]

proc spare {kind index} {
  global block cluster
  set inst [$block findInst "spare_${cluster}_${kind}_$index"]
  if {$inst eq "NULL"} {
    error "trial: no spare_${cluster}_${kind}_$index"
  }
  return $inst
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

# Global routing follows every net whose pins change from here on
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] trial_$name]
  touch $net
  return $net
}

# Moves a pin from its tie or old net to a net of the change
proc wire {inst pin net} {
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  touch $net
}

set top_low  [new_net top_low]
set no_write [new_net no_write]
set set_flag [new_net set_flag]
set no_set   [new_net no_set]
set next     [new_net next]
set clear    [new_net clear]
set enable   [new_net enable]
set slverr   [new_net slverr]

wire [spare inv 0]   A  $aw_top
wire [spare inv 0]   Y  $top_low
wire [spare nand2 0] A  $aw_valid
wire [spare nand2 0] B  $aw_ready
wire [spare nand2 0] Y  $no_write
wire [spare nor2 0]  A  $no_write
wire [spare nor2 0]  B  $top_low
wire [spare nor2 0]  Y  $set_flag
wire [spare inv 1]   A  $set_flag
wire [spare inv 1]   Y  $no_set
wire [spare nor2 1]  A  $no_set
wire [spare nor2 1]  B  $cfg_reset
wire [spare nor2 1]  Y  $next
wire [spare ao21 0]  A1 $b_valid
wire [spare ao21 0]  A2 $b_ready
wire [spare ao21 0]  B  $cfg_reset
wire [spare ao21 0]  Y  $clear
wire [spare or2 0]   A  $set_flag
wire [spare or2 0]   B  $clear
wire [spare or2 0]   Y  $enable

# The flop and its gate keep their clock and scan wiring
wire [spare cicg 0]  ENA $enable
wire [spare cflop 0] D   $next
set flag_low [[[spare cflop 0] findITerm QN] getNet]
wire [spare inv 2]   A  $flag_low
wire [spare inv 2]   Y  $slverr
wire $slverr_buffer  A  $slverr

set report [open $trial_dir/trial_edits.txt w]
puts $report "cluster $cluster"
foreach name [lsort [dict keys $touched]] {
  puts $report "net $name"
}
close $report
puts "trial: [dict size $touched] nets touched"

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

# No cell is added, moved or resized, so the cells and fill of the base stay
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

detailed_route \
  -output_drc $trial_dir/trial_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -verbose 1

# ----------------------------------------------------------------------------
# Timing on extracted wires and results
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $trial_dir/$top_module.spef
foreach scene $timing_scenes {
  read_spef -corner $scene $trial_dir/$top_module.spef
}
read_sdc $::env(SDC)
report_stage trial "extracted wires"

# The spare flop and its gate are timed only once the change uses them
set spare_ends [open $trial_dir/trial_spare_paths.rpt w]
puts $spare_ends "spare gate enable and flop of cluster $cluster, extracted wires\n"
close $spare_ends
foreach {pin side scene} [list \
    spare_${cluster}_cicg_0/ENA  max ss  spare_${cluster}_cicg_0/ENA  min ff \
    spare_${cluster}_cflop_0/D   max ss  spare_${cluster}_cflop_0/D   min ff] {
  report_checks -to [get_pins $pin] -path_delay $side -scenes $scene \
    -fields {slew capacitance fanout} >> $trial_dir/trial_spare_paths.rpt
}
report_checks -from [get_pins spare_${cluster}_cflop_0/CLK] -through [get_pins spare_${cluster}_inv_2/Y] \
  -path_delay max -scenes ss >> $trial_dir/trial_spare_paths.rpt

write_db      $trial_dir/$top_module.odb
write_def     $trial_dir/$top_module.def
write_verilog $trial_dir/$top_module.v
