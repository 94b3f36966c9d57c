# ============================================================================
# gated_flops.tcl    share of flops behind a clock gate
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl
source $script_dir/read_layout.tcl

set gated_share_min 0.90
set clock_ports     {core_clk cfg_clk}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# What a clock net comes from behind buffers and inverters: a gate, a port,
# or something else that then counts as ungated
set origin_of [dict create]
proc clock_origin {net} {
  global origin_of
  set key [$net getName]
  if {[dict exists $origin_of $key]} {
    return [dict get $origin_of $key]
  }
  set origin [list other "no driver"]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set origin [list port [$bterm getName]]
    }
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set origin [list gate [$inst getName]]
    } elseif {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]} {
      set upstream [[$inst findITerm A] getNet]
      set origin [expr {$upstream eq "NULL" ? [list other "open input of [$inst getName]"] : [clock_origin $upstream]}]
    } else {
      set origin [list other "[$inst getName] ($master)"]
    }
  }
  dict set origin_of $key $origin
  return $origin
}

proc run_check {} {
  global gated_share_min clock_ports
  if {![info exists ::env(GATED_DESIGN)] || $::env(GATED_DESIGN) eq ""} {
    error "GATED_DESIGN is not set"
  }
  set block [read_layout $::env(GATED_DESIGN)]

  set counts [dict create gate 0 port 0 other 0]
  set by_port [dict create]
  set strays {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} {
      continue
    }
    set pin [$inst findITerm CLK]
    set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
    if {$net eq "NULL"} {
      set origin [list other "open clock pin"]
    } else {
      set origin [clock_origin $net]
    }
    lassign $origin kind name
    if {$kind eq "port" && $name ni $clock_ports} {
      set kind other
    }
    dict incr counts $kind
    if {$kind eq "port"} {
      dict incr by_port $name
    } elseif {$kind eq "other" && [llength $strays] < 5} {
      lappend strays "[$inst getName] from $name"
    }
  }

  set flops [tcl::mathop::+ {*}[dict values $counts]]
  if {$flops == 0} {
    error "no flops in $::env(GATED_DESIGN)"
  }
  set gated [dict get $counts gate]
  puts "gated_flops: $::env(GATED_DESIGN)"
  puts [format "  %-22s %7d %6.1f%%" "behind a clock gate" $gated [expr {100.0 * $gated / $flops}]]
  dict for {port count} $by_port {
    puts [format "  %-22s %7d %6.1f%%" "straight from $port" $count [expr {100.0 * $count / $flops}]]
  }
  if {[dict get $counts other] > 0} {
    puts [format "  %-22s %7d, such as:" "from elsewhere" [dict get $counts other]]
    foreach stray $strays {
      puts "    $stray"
    }
  }

  set share [expr {double($gated) / $flops}]
  return [list $share [dict get $counts other] [format "%.1f%% of %d flops behind a clock gate, at least %.0f%%" \
    [expr {100 * $share}] $flops [expr {100 * $gated_share_min}]]]
}

if {[catch run_check result]} {
  puts "gated_flops: FAIL, $result"
  exit 1
}
lassign $result share other text
if {$other > 0} {
  puts "gated_flops: FAIL, $other flops are clocked from neither a gate nor a clock port"
  exit 1
}
if {$share < $gated_share_min} {
  puts "gated_flops: FAIL, $text"
  exit 1
}
puts "gated_flops: PASS, $text"
exit 0
