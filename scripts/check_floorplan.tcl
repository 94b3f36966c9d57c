# ============================================================================
# check_floorplan.tcl    floorplan and scan targets held to a DEF
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set threads 1
source $flow_dir/settings.tcl
set_thread_count $threads

set utilization_tolerance 0.015
set aspect_range          [list [expr {$core_aspect - 0.5}] [expr {$core_aspect + 0.5}]]
set signal_layers_allowed {M1 M2 M3 M4 M5 M6 M7}
set supply_pin_layer      M9

set failures 0
proc miss {text} {
  global failures
  incr failures
  puts "FAIL  $text"
}
proc pass {text} {
  puts "pass  $text"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The first driver behind buffers, inverters and clock gates, as a port or an
# instance pin, with the number of inverters passed
proc source_of {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none "" $inversions]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {[string match *INV* $master]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    return [list pin "[string map {\\ {}} [$inst getName]]/[[$driver getMTerm] getName]" $inversions]
  }
  return [list none "" $inversions]
}

proc run_checks {} {
  global stage sram_master sram_slots sram_pairs sram_halo sram_pin_strip core_utilization
  global utilization_tolerance aspect_range signal_layers_allowed supply_pin_layer
  global signal_layers scan_chains scan_clocks scan_enable_port power_net ground_net
  global pin_layers_horizontal pin_layers_vertical tech_lef cell_lefs macro_lefs

  foreach name {CHECK_STAGE CHECK_DEF} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set stage $::env(CHECK_STAGE)
  if {$stage ni {floorplan placed}} {
    error "CHECK_STAGE is $stage, not floorplan or placed"
  }
  set def_file $::env(CHECK_DEF)
  if {![file exists $def_file]} {
    error "no DEF at $def_file"
  }

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $def_file
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  puts "check_floorplan: $stage, $def_file"

  # --------------------------------------------------------------------------
  # Outline
  # --------------------------------------------------------------------------

  set die_width   [um [$die dx]]
  set die_height  [um [$die dy]]
  set core_width  [um [$core dx]]
  set core_height [um [$core dy]]
  foreach {what width height} [list die $die_width $die_height core $core_width $core_height] {
    set aspect [expr {$width / $height}]
    set text [format "%s aspect %.2f (%.3f x %.3f um), allowed %s to %s" \
      $what $aspect $width $height {*}$aspect_range]
    if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
      miss $text
    } else {
      pass $text
    }
  }

  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$area / ($core_width * $core_height)}]
  if {$stage eq "floorplan"} {
    set text [format "utilization %.1f%% at the floorplan, target %.1f%% within %.1f points" \
      [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $utilization_tolerance}]]
    if {abs($utilization - $core_utilization) > $utilization_tolerance} {
      miss $text
    } else {
      pass $text
    }
  } else {
    puts [format "note  utilization %.1f%% after placement, not judged" [expr {100 * $utilization}]]
  }

  # --------------------------------------------------------------------------
  # SRAM row
  # --------------------------------------------------------------------------

  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend srams $inst
    }
  }
  set expected [expr {$sram_slots * $sram_pairs}]
  if {[llength $srams] != $expected} {
    miss "[llength $srams] $sram_master instances, expected $expected"
  } else {
    pass "$expected $sram_master instances"
  }

  set halo [expr {round($sram_halo * [$block getDbUnitsPerMicron])}]
  set edge_slack 1
  set row_y {}
  set pin_edges {}
  foreach inst $srams {
    set name   [$inst getName]
    set orient [$inst getOrient]
    set box    [$inst getBBox]
    if {$orient ni {R0 MY}} {
      miss "$name stands $orient, not R0 or MY"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      miss "$name is not fixed ([$inst getPlacementStatus])"
    }
    lappend row_y [$box yMin]
    if {abs([$box yMax] - [$core yMax]) > $edge_slack} {
      miss [format "%s top at %.3f um, core top at %.3f um" $name [um [$box yMax]] [um [$core yMax]]]
    }
    # R0 has its pins on the west edge, MY on the east edge
    set pin_x [expr {$orient eq "R0" ? [$box xMin] : [$box xMax]}]
    lappend pin_edges [list $name $orient [$box xMin] [$box xMax] $pin_x]
  }
  if {[llength [lsort -unique $row_y]] > 1} {
    miss "SRAMs are not in one row: bottoms at [lsort -unique -integer $row_y]"
  } elseif {[llength $srams] > 0} {
    pass "SRAMs R0 or MY in one row against the north edge"
  }

  # A pin edge faces logic or another pin edge, never a back across a channel
  set facing_misses 0
  foreach sram $pin_edges {
    lassign $sram name orient x1 x2 pin_x
    set nearest ""
    set gap ""
    foreach other $pin_edges {
      lassign $other other_name other_orient ox1 ox2 other_pin
      if {$other_name eq $name} {
        continue
      }
      if {$orient eq "R0" && $ox2 <= $x1} {
        set distance [expr {$x1 - $ox2}]
        set facing   [expr {$other_pin == $ox2}]
      } elseif {$orient eq "MY" && $ox1 >= $x2} {
        set distance [expr {$ox1 - $x2}]
        set facing   [expr {$other_pin == $ox1}]
      } else {
        continue
      }
      if {$gap eq "" || $distance < $gap} {
        set gap $distance
        set nearest [list $other_name $facing]
      }
    }
    if {$nearest ne "" && ![lindex $nearest 1] && [um $gap] < 2 * $sram_halo + 14.0} {
      miss [format "%s faces the back of %s across %.2f um" $name [lindex $nearest 0] [um $gap]]
      incr facing_misses
    }
  }
  if {$facing_misses == 0} {
    pass "no SRAM pin edge faces a back across a narrow channel"
  }

  # Keep-outs: no cell or row within the halo, a soft strip at each pin edge
  set halo_misses 0
  foreach sram $srams {
    set box  [$sram getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
      if {$inst eq $sram || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
        miss "[$inst getName] lies within the halo of [$sram getName]"
        incr halo_misses
        break
      }
    }
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox xMax] > $x1 && [$rbox xMin] < $x2 && [$rbox yMax] > $y1 && [$rbox yMin] < $y2} {
        miss "row [$row getName] enters the halo of [$sram getName]"
        incr halo_misses
        break
      }
    }
  }
  if {$halo_misses == 0} {
    pass [format "halo of %.2f um round every SRAM is free of cells and rows" $sram_halo]
  }

  set strip_misses 0
  foreach sram $pin_edges {
    lassign $sram name orient x1 x2 pin_x
    set found 0
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} {
        continue
      }
      set bbox [$blockage getBBox]
      set wide [expr {[$bbox getDX] >= round($sram_pin_strip * [$block getDbUnitsPerMicron]) - 1}]
      if {$orient eq "R0" && abs([$bbox xMax] - ($pin_x - $halo)) <= 1 && $wide} {
        set found 1
      }
      if {$orient eq "MY" && abs([$bbox xMin] - ($pin_x + $halo)) <= 1 && $wide} {
        set found 1
      }
    }
    if {!$found} {
      miss "no soft keep-out strip at the pin edge of $name"
      incr strip_misses
    }
  }
  if {$strip_misses == 0} {
    pass [format "soft keep-out of %.2f um at every SRAM pin edge" $sram_pin_strip]
  }

  # --------------------------------------------------------------------------
  # Pins
  # --------------------------------------------------------------------------

  set sides {
    pix_*      north
    cal_*      north
    core_clk   north
    core_rst_n north
    out_*      south
    csr_*      west
    galvo_*    west
    line_*     west
    cfg_*      west
    scan_*     east
  }
  set lanes      0
  foreach bterm [$block getBTerms] {
    if {[string match {pix_tdata*} [$bterm getName]]} {
      incr lanes
    }
  }
  set lanes      [expr {$lanes / 24}]
  set lane_width [expr {$core_width / $lanes}]
  set tile_width [expr {$core_width / $sram_pairs}]
  set cal_bits   [expr {256 / $sram_pairs}]
  set pin_misses 0
  set checked 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set expected ""
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} {
        set expected $side
        break
      }
    }
    if {$expected eq ""} {
      miss "port $name has no side in the pin plan"
      incr pin_misses
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      miss "port $name has no pin"
      incr pin_misses
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set side ""
        if {[$box yMax] >= [$die yMax]} {
          set side north
        } elseif {[$box yMin] <= [$die yMin]} {
          set side south
        } elseif {[$box xMin] <= [$die xMin]} {
          set side west
        } elseif {[$box xMax] >= [$die xMax]} {
          set side east
        }
        set layers [expr {$expected in {north south} ? $pin_layers_vertical : $pin_layers_horizontal}]
        if {$side ne $expected} {
          miss "port $name is on the [expr {$side eq {} ? {inside} : $side}] edge, expected $expected"
          incr pin_misses
        } elseif {$layer ni $layers} {
          miss "port $name is on $layer, expected one of $layers"
          incr pin_misses
        }
        # Data bits over the lane or lane pair that uses them
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set span ""
        if {[regexp {^pix_tdata\[([0-9]+)\]$} $name -> bit]} {
          set lane [expr {$bit / 24}]
          set span [list [expr {[um [$core xMin]] + $lane * $lane_width}] [expr {[um [$core xMin]] + ($lane + 1) * $lane_width}]]
        } elseif {[regexp {^cal_tdata\[([0-9]+)\]$} $name -> bit]} {
          set pair [expr {$bit / $cal_bits}]
          set span [list [expr {[um [$core xMin]] + $pair * $tile_width}] [expr {[um [$core xMin]] + ($pair + 1) * $tile_width}]]
        }
        if {$span ne "" && ($x < [lindex $span 0] - 0.5 || $x > [lindex $span 1] + 0.5)} {
          miss [format "port %s at x %.2f um, outside its lane span %.2f to %.2f um" $name $x {*}$span]
          incr pin_misses
        }
        incr checked
      }
    }
  }
  if {$pin_misses == 0} {
    pass "$checked signal pins on their edges and layers, data bits over their lanes"
  }

  # --------------------------------------------------------------------------
  # Layers
  # --------------------------------------------------------------------------

  set top [lindex [split $signal_layers -] 1]
  if {$top ni $signal_layers_allowed} {
    miss "the flow routes signals up to $top"
  } else {
    pass "the flow routes signals on $signal_layers"
  }

  # Signal wiring in the DEF, if routed, stays on M1 to M7
  set stream [open $def_file]
  set in_nets 0
  set high 0
  while {[gets $stream line] >= 0} {
    if {[string match "NETS *" $line]} {
      set in_nets 1
    } elseif {[string match "END NETS*" $line]} {
      break
    } elseif {$in_nets && [regexp {(ROUTED|NEW) +(M8|M9|Pad)\y} $line]} {
      incr high
    }
  }
  close $stream
  if {$high > 0} {
    miss "$high signal wire segments above M7"
  } else {
    pass "no signal wiring above M7"
  }

  if {$stage eq "placed"} {
    foreach net [list $power_net $ground_net] {
      set bterm [$block findBTerm $net]
      set layers {}
      if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
          foreach box [$pin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
      set layers [lsort -unique $layers]
      if {$layers ne [list $supply_pin_layer]} {
        miss "supply pins of $net on {$layers}, expected $supply_pin_layer only"
      } else {
        pass "supply pins of $net on $supply_pin_layer"
      }
    }
  }

  # --------------------------------------------------------------------------
  # Scan chains
  # --------------------------------------------------------------------------

  if {$stage ne "placed"} {
    return
  }
  if {![info exists ::env(CHECK_CHAINS)] || ![file exists $::env(CHECK_CHAINS)]} {
    error "no chain list (CHECK_CHAINS)"
  }

  set chains [dict create]
  set stream [open $::env(CHECK_CHAINS)]
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line chain position clock instance
    dict lappend chains $chain [list $position $clock $instance]
  }
  close $stream

  set indices [lsort -integer [dict keys $chains]]
  set wanted {}
  for {set index 0} {$index < $scan_chains} {incr index} {
    lappend wanted $index
  }
  if {$indices ne $wanted} {
    miss "chains listed: $indices, expected 0 to [expr {$scan_chains - 1}]"
  } else {
    pass "$scan_chains scan chains listed"
  }

  # Chain lists name instances without the escapes of the database
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }

  set seen [dict create]
  set lengths [dict create]
  set chain_misses 0
  dict for {chain flops} $chains {
    set flops [lsort -integer -index 0 $flops]
    set clocks [lsort -unique [lmap flop $flops {lindex $flop 1}]]
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni $scan_clocks} {
      miss "chain $chain lists clocks $clocks"
      incr chain_misses
      continue
    }
    set clock [lindex $clocks 0]
    dict lappend lengths $clock [llength $flops]
    set previous "port scan_in\[$chain\]"
    foreach flop $flops {
      set name [lindex $flop 2]
      if {![dict exists $by_name $name]} {
        miss "chain $chain: no instance $name"
        incr chain_misses
        break
      }
      set inst [dict get $by_name $name]
      dict incr seen $name
      lassign [source_of [[$inst findITerm CLK] getNet]] kind root
      if {$root ne $clock} {
        miss "chain $chain: $name is clocked from '$root', not $clock"
        incr chain_misses
      }
      lassign [source_of [[$inst findITerm SI] getNet]] kind from inversions
      if {"$kind $from" ne $previous || $inversions % 2} {
        miss "chain $chain: SI of $name comes from '$kind $from', expected $previous"
        incr chain_misses
        break
      }
      lassign [source_of [[$inst findITerm SE] getNet]] kind from inversions
      if {"$kind $from" ne "port $scan_enable_port" || $inversions % 2} {
        miss "chain $chain: SE of $name is not $scan_enable_port"
        incr chain_misses
      }
      set previous "pin $name/QN"
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    lassign [source_of [$out getNet]] kind from inversions
    if {"$kind $from" ne $previous || $inversions % 2} {
      miss "chain $chain: scan_out\[$chain\] comes from '$kind $from', expected $previous"
      incr chain_misses
    }
  }

  set unlisted 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {![dict exists $seen [string map {\\ {}} [$inst getName]]]} {
        incr unlisted
      }
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} {
      miss "[$inst getName] is no scan flop"
      incr chain_misses
    }
  }
  dict for {name count} $seen {
    if {$count > 1} {
      miss "$name stands in $count places"
      incr chain_misses
    }
  }
  if {$unlisted > 0} {
    miss "$unlisted scan flops are in no chain"
    incr chain_misses
  }
  dict for {clock counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    if {$spread > 1} {
      miss "chains on $clock differ by $spread flops: $counts"
      incr chain_misses
    } else {
      pass "[llength $counts] chains on $clock of [lsort -unique $counts] flops"
    }
  }
  if {$chain_misses == 0} {
    pass "every chain runs scan_in to scan_out on one clock, SE on $scan_enable_port"
  }
}

if {[catch run_checks message]} {
  puts "FAIL  the check could not run: $message"
  exit 2
}
if {$failures > 0} {
  puts "check_floorplan: $failures misses"
  exit 1
}
puts "check_floorplan: all targets met"
exit 0
