# ============================================================================
# scan_stitch.tcl    scan chains by location, one clock each
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Root clock of each scan flop
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walks back through buffers, inverters and clock gates to an input port
set clock_root_of [dict create]
proc clock_root {net} {
  global clock_root_of
  set key [$net getName]
  if {[dict exists $clock_root_of $key]} {
    return [dict get $clock_root_of $key]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set inst   [$driver getInst]
      set master [[$inst getMaster] getName]
      set from   ""
      if {[string match ICG* $master]} {
        set from CLK
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set from A
      }
      if {$from ne ""} {
        set upstream [[$inst findITerm $from] getNet]
        if {$upstream ne "NULL"} {
          set root [clock_root $upstream]
        }
      }
    }
  }
  dict set clock_root_of $key $root
  return $root
}

set flops_of [dict create]
foreach clock $scan_clocks {
  dict set flops_of $clock {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
  if {![dict exists $flops_of $root]} {
    error "scan flop [$inst getName] is clocked from '$root', not from one of $scan_clocks"
  }
  set box [$inst getBBox]
  dict lappend flops_of $root [list [$inst getName] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Chains per clock, balanced within each clock
# ----------------------------------------------------------------------------

set total 0
dict for {clock flops} $flops_of {
  incr total [llength $flops]
}
if {$total == 0} {
  error "no scan flops to stitch"
}

set share [dict create]
set given 0
set largest ""
dict for {clock flops} $flops_of {
  set count [llength $flops]
  if {$count == 0} {
    continue
  }
  set chains [expr {max(1, round(double($scan_chains) * $count / $total))}]
  dict set share $clock $chains
  incr given $chains
  if {$largest eq "" || $count > [llength [dict get $flops_of $largest]]} {
    set largest $clock
  }
}
dict incr share $largest [expr {$scan_chains - $given}]

# Each clock's flops fall into bands of equal count by height. A chain starts
# and ends at the east end, running west along the upper half of its band and
# back east along the lower half.
set chains {}
dict for {clock count} $share {
  set flops [lsort -integer -index 2 [dict get $flops_of $clock]]
  set size  [llength $flops]
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $size / $count}]
    set last  [expr {($band + 1) * $size / $count - 1}]
    set members [lrange $flops $first $last]
    set half    [expr {[llength $members] / 2}]
    set lower   [lsort -integer -increasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set upper   [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    set order   [concat $upper $lower]
    set height  0
    foreach flop $members {
      incr height [lindex $flop 2]
    }
    set design {}
    set spares {}
    foreach flop $order {
      if {[string match spare_* [lindex $flop 0]]} {
        lappend spares $flop
      } else {
        lappend design $flop
      }
    }
    lappend bands [list [expr {double($height) / [llength $members]}] $order $design $spares]
  }

  # A band whose spares all lie west of its last design flop would end its
  # chain far from the scan ports, so those spares join the nearest band of
  # the clock that has a spare east of its own last design flop
  if {$spare_flops_last && [info exists spare_chains_east] && $spare_chains_east} {
    set east {}
    foreach entry $bands {
      lassign $entry height order design spares
      set end_x [lindex [lindex $design end] 1]
      set found 0
      foreach spare $spares {
        if {[lindex $spare 1] >= $end_x} {
          set found 1
        }
      }
      lappend east $found
    }
    for {set band 0} {$band < [llength $bands]} {incr band} {
      if {[lindex $east $band]} {
        continue
      }
      set target -1
      for {set step 1} {$step < [llength $bands]} {incr step} {
        foreach candidate [list [expr {$band - $step}] [expr {$band + $step}]] {
          if {$target < 0 && $candidate >= 0 && $candidate < [llength $bands] && [lindex $east $candidate]} {
            set target $candidate
          }
        }
      }
      if {$target < 0} {
        continue
      }
      # The band takes as many design flops of the target, those nearest its
      # height, so that the chains stay equal, and runs its snake again
      set moved  [lindex $bands $band 3]
      set height [lindex $bands $band 0]
      set taken  [lrange [lsort -real -index 0 [lmap flop [lindex $bands $target 2] {
        list [expr {abs([lindex $flop 2] - $height)}] $flop
      }]] 0 [expr {[llength $moved] - 1}]]
      set taken  [lmap pair $taken {lindex $pair 1}]
      set kept   {}
      foreach flop [lindex $bands $target 2] {
        if {[lsearch -exact $taken $flop] < 0} {
          lappend kept $flop
        }
      }
      set members [lsort -integer -index 2 [concat [lindex $bands $band 2] $taken]]
      set half    [expr {[llength $members] / 2}]
      lset bands $band 2 [concat [lsort -integer -decreasing -index 1 [lrange $members $half end]] \
        [lsort -integer -increasing -index 1 [lrange $members 0 [expr {$half - 1}]]]]
      lset bands $band 3 {}
      lset bands $target 2 $kept
      lset bands $target 3 [concat [lindex $bands $target 3] $moved]
    }
  }

  foreach entry $bands {
    lassign $entry height order design spares
    if {$spare_flops_last} {
      # Spares after the design flops, so that no design flop's scan input
      # comes from a spare, whose state the equivalence check cannot decide.
      # They run east, so the chain ends beside the scan ports.
      set order [concat $design [lsort -integer -increasing -index 1 $spares]]
    } else {
      # A spare flop never clocks in functional mode, so none may end a chain
      for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
        if {![string match spare_* [lindex $order $last 0]]} {
          break
        }
      }
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }
    lappend chains [list $height $clock $order]
  }
}

# Chains take the scan ports in order of height
set ports {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  lappend ports [list $index [$box yMin]]
}
set ports  [lsort -integer -index 1 $ports]
set chains [lsort -real -index 0 $chains]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A scan output held low through a port buffer keeps the buffer, which then
# carries the chain. A bare tie is dropped once it drives nothing.
proc connect_scan_out {port net} {
  set block [ord::get_db_block]
  set old [$port getNet]
  if {$old ne "NULL"} {
    set driver [driver_of $old]
    if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]
        && [llength [$old getITerms]] == 1} {
      set input [[$driver getInst] findITerm A]
      set tie [$input getNet]
      $input disconnect
      $input connect $net
      if {$tie ne "NULL"} {
        remove_if_unread $tie
      }
      return
    }
    $port disconnect
    remove_if_unread $old
  }
  $port connect $net
}

proc remove_if_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver $iterm
  }
  if {$driver ne "NULL" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
}

set scan_net_count 0
set chain_file [open $results_dir/scan_chains.txt w]
puts $chain_file "# scan chains of $top_module: chain position clock instance"
puts $chain_file "# scan_in\[chain\] feeds position 0, the last position drives scan_out\[chain\];"
puts $chain_file "# every flop shifts through QN, so each one inverts the bit"

foreach chain $chains port $ports {
  lassign $chain height clock order
  set index [lindex $port 0]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $net
  }
  set position 0
  foreach flop $order {
    set inst [$block findInst [lindex $flop 0]]
    [$inst findITerm SI] connect $net
    set net [net_of [$inst findITerm QN] "scan_q_[incr scan_net_count]"]
    puts $chain_file "$index $position $clock [string map {\\ {}} [$inst getName]]"
    incr position
  }
  connect_scan_out [$block findBTerm "scan_out\[$index\]"] $net
  puts [format "scan_stitch: chain %2d on %-8s %5d flops, mean height %.1f um" \
    $index $clock $position [expr {$height / double([$block getDbUnitsPerMicron])}]]
}
close $chain_file
