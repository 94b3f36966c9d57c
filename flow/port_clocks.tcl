# ============================================================================
# port_clocks.tcl    input capture clocks ahead of the mean arrival
# ============================================================================

# The input buses are timed from the mean clock arrival with a minimum delay
# of 0, so a capture register at the mean needs the derates' spread as data
# delay on every bit. Their clock gates are moved one level up the tree
# instead, which clocks the registers behind them ahead of the mean, inside
# the window that sign-off allows around it.

proc pin_net {instance pin} {
  return [[$instance findITerm $pin] getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_tree_buffer {instance} {
  return [string match BUF* [[$instance getMaster] getName]]
}

proc sinks_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

# Registers whose data pins a port reaches through buffers alone
proc capture_registers {patterns} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
        continue
      }
      set nets [list [$bterm getNet]]
      while {[llength $nets] > 0} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach instance [sinks_of $net] {
          set master [[$instance getMaster] getName]
          if {[regexp {^(BUF|HB)} $master]} {
            lappend nets [pin_net $instance Y]
          } elseif {[regexp {^(S?DFF|SDF)} $master]} {
            dict set found [$instance getName] $instance
          }
        }
      }
    }
  }
  return [dict values $found]
}

# The clock gate above a register, through tree buffers, or NULL
proc gate_above {register} {
  set net [pin_net $register CLK]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set instance [$driver getInst]
    if {[string match ICG* [[$instance getMaster] getName]]} {
      return $instance
    }
    if {![is_tree_buffer $instance]} {
      return NULL
    }
    set net [pin_net $instance A]
  }
  return NULL
}

# Mean offset of these registers from the clock's mean arrival, per scene
proc group_offsets {registers clock} {
  global timing_scenes
  set pins [lmap register $registers {get_pins [$register getName]/CLK}]
  set offsets [dict create]
  foreach scene $timing_scenes {
    set times [dict values [dict get [register_arrivals $pins $scene] $clock]]
    dict set offsets $scene [expr {[mean_of $times] - [mean_clock_arrival $clock $scene]}]
  }
  return $offsets
}

proc within_window {offsets lead window} {
  dict for {scene offset} $offsets {
    if {abs($offset) > $window} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Capture gates
# ----------------------------------------------------------------------------

set capture_groups [dict create]
foreach register [capture_registers $early_capture_ports] {
  set gate [gate_above $register]
  if {$gate ne "NULL"} {
    dict lappend capture_groups [$gate getName] $register
  }
}
puts "port_clocks: [dict size $capture_groups] clock gates hold the capture registers of $early_capture_ports"

# ----------------------------------------------------------------------------
# One level up the tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set moved 0
dict for {name registers} $capture_groups {
  set gate   [$block findInst $name]
  set clock  [$gate findITerm CLK]
  set before [group_offsets $registers core_clk]
  set slow   [lindex $timing_scenes 0]

  # Registers already ahead of the mean by the lead stay where they are
  if {[dict get $before $slow] <= -$early_capture_lead} {
    continue
  }
  set leaf_net [$clock getNet]
  set driver   [net_driver $leaf_net]
  if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
    continue
  }
  set upper_net [pin_net [$driver getInst] A]

  $clock disconnect
  $clock connect $upper_net
  estimate_parasitics -placement
  set after [group_offsets $registers core_clk]

  # Kept only if every scene stays inside the window and the slow one gained
  if {![within_window $after $early_capture_lead $early_capture_window] ||
      [dict get $after $slow] >= [dict get $before $slow]} {
    $clock disconnect
    $clock connect $leaf_net
    estimate_parasitics -placement
    set verdict "left"
  } else {
    incr moved
    set verdict "moved"
  }
  set text [format "port_clocks: %-45s %2d registers, %s" $name [llength $registers] $verdict]
  dict for {scene offset} $before {
    append text [format ", %s %+.1f to %+.1f ps" $scene $offset [dict get $after $scene]]
  }
  puts $text
}
puts "port_clocks: $moved clock gates moved up the tree"

# The port delays count from the mean, which the moves shifted a little
if {$moved > 0} {
  read_sdc $::env(SDC)
  estimate_parasitics -placement
}
