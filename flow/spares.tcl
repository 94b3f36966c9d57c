# ============================================================================
# spares.tcl    spare cells, created after global placement
# ============================================================================

# Sourced by place.tcl between global placement and scan stitching, when the
# release's settings name a kit file (spare_kit_file). Each cluster of the
# kit gets its gates, its tie cells, its scan flops and their clock gates,
# laid out around the cluster's centre for the legalizer. Names:
# spare_CLUSTER_KIND_N. Gates and tie cells are dont_touch; flops and clock
# gates are left free for the tree builder.

source $spare_kit_file

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no net on port $name"
  }
  return [$bterm getNet]
}

# Input pins that carry signals (not clock, not supply) of a spare
proc signal_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "spares: [$inst getName] has no output"
}

set scan_en_net [port_net $scan_enable_port]

# Reset tree stages that may open the spare gates, by clock: each gate's
# enable then comes from the inverted output of the nearest such flop, which
# is high while the block is in reset
proc reset_stage_nets {} {
  global spare_reset_stages
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    dict for {clock pattern} $spare_reset_stages {
      if {[regexp $pattern $name]} {
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          error "spares: reset stage $name has no output net"
        }
        set box [$inst getBBox]
        dict lappend found $clock [list $net [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  dict for {clock pattern} $spare_reset_stages {
    if {![dict exists $found $clock]} {
      error "spares: no reset stage matches $pattern"
    }
  }
  return $found
}

proc nearest_net {candidates x y} {
  set best ""
  set distance ""
  foreach candidate $candidates {
    lassign $candidate net cx cy
    set d [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance eq "" || $d < $distance} {
      set best $net
      set distance $d
    }
  }
  return $best
}

if {$spare_gate_enable eq "reset"} {
  set reset_nets [reset_stage_nets]
} elseif {$spare_gate_enable ne "high"} {
  error "spares: spare_gate_enable is '$spare_gate_enable', not high or reset"
}
set site_dbu    [expr {round($site_width * $dbu)}]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set core        [$block getCoreArea]

set spare_count 0
set spare_report {}
foreach {cluster cx cy cluster_kind} $spare_clusters {
  # The cluster's cells in order, each with its kind
  set members {}
  for {set tie 0} {$tie < $spare_ties} {incr tie} {
    lappend members [list tielo $spare_tie_cell]
  }
  lappend members [list tiehi $spare_tiehi_cell]
  foreach {kind cell count} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
      lappend members [list $kind $cell]
    }
  }
  foreach {flop_kind clock count} [dict get $spare_flops $cluster_kind] {
    set gate_kind [dict get $spare_gate_kind $flop_kind]
    lappend members [list $gate_kind $spare_gate_cell $clock]
    for {set index 0} {$index < $count} {incr index} {
      lappend members [list $flop_kind $spare_flop_cell $clock]
    }
  }

  # Four rows around the centre, cells side by side; the legalizer snaps them
  set rows 4
  set widths [lrepeat $rows 0]
  foreach member $members {
    set master [spare_master [lindex $member 1]]
    set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset widths $row [expr {[lindex $widths $row] + [$master getWidth]}]
  }
  set span [tcl::mathfunc::max {*}$widths]
  set x0 [expr {round($cx * $dbu - $span / 2.0)}]
  set y0 [expr {round($cy * $dbu) - 2 * $row_height}]
  set x0 [expr {$x0 - ($x0 - [$core xMin]) % $site_dbu}]
  set y0 [expr {$y0 - ($y0 - [$core yMin]) % $row_height}]
  set filled [lrepeat $rows 0]

  set counters [dict create]
  set ties {}
  set tie_loads {}
  set high ""
  set gate_net [dict create]
  foreach member $members {
    lassign $member kind cell clock
    set index [expr {[dict exists $counters $kind] ? [dict get $counters $kind] : 0}]
    dict set counters $kind [expr {$index + 1}]
    set name "spare_${cluster}_${kind}_$index"
    set master [spare_master $cell]
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
      error "spares: could not create $name"
    }
    set row [lsearch -exact $filled [tcl::mathfunc::min {*}$filled]]
    $inst setLocation [expr {$x0 + [lindex $filled $row]}] [expr {$y0 + $row * $row_height}]
    set y [expr {$y0 + $row * $row_height}]
    $inst setOrient [expr {(($y - [$core yMin]) / $row_height) % 2 == 0 ? "R0" : "MX"}]
    $inst setPlacementStatus PLACED
    lset filled $row [expr {[lindex $filled $row] + [$master getWidth]}]
    incr spare_count
    lappend spare_report [list $name $cell $cluster $kind]

    switch -- $kind {
      tielo {
        set net [odb::dbNet_create $block "${name}_net"]
        [output_pin $inst] connect $net
        $inst setDoNotTouch 1
        lappend ties $net
        lappend tie_loads 0
      }
      tiehi {
        set high [odb::dbNet_create $block "${name}_net"]
        [output_pin $inst] connect $high
        $inst setDoNotTouch 1
      }
      icg - cicg {
        # The enable is tied high, so that the spare flops capture their tied
        # D every cycle. A gate held off leaves them holding an unknown
        # state: timing then sees no clock at them in any mode and the
        # equivalence check cannot decide them (run so-base-01).
        set out [odb::dbNet_create $block "${name}_gclk"]
        [$inst findITerm GCLK] connect $out
        [$inst findITerm CLK] connect [port_net $clock]
        [$inst findITerm SE] connect $scan_en_net
        if {$spare_gate_enable eq "reset"} {
          # Release 1.5: open only in reset and in shift, so that the flops
          # take their tied D in reset and then hold it at no clock power
          [$inst findITerm ENA] connect [nearest_net [dict get $reset_nets $clock] \
            [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]]
        } else {
          [$inst findITerm ENA] connect $high
        }
        dict set gate_net $kind $out
      }
      flop - cflop {
        # D tied low, scan enable on scan_en, clock from its gate; SI and QN
        # join a chain when the chains are stitched
        set gate_kind [dict get $spare_gate_kind $kind]
        [$inst findITerm CLK] connect [dict get $gate_net $gate_kind]
        [$inst findITerm SE] connect $scan_en_net
        set tie [lsearch -exact $tie_loads [tcl::mathfunc::min {*}$tie_loads]]
        [$inst findITerm D] connect [lindex $ties $tie]
        lset tie_loads $tie [expr {[lindex $tie_loads $tie] + 1}]
      }
      default {
        foreach pin [signal_inputs $inst] {
          set tie [lsearch -exact $tie_loads [tcl::mathfunc::min {*}$tie_loads]]
          $pin connect [lindex $ties $tie]
          lset tie_loads $tie [expr {[lindex $tie_loads $tie] + 1}]
        }
        $inst setDoNotTouch 1
      }
    }
  }
  # Tie nets are kept from buffering once every spare input is on them
  foreach net [concat $ties [list $high]] {
    $net setDoNotTouch 1
  }
  if {[tcl::mathfunc::max {*}$tie_loads] > 20} {
    error "spares: cluster $cluster ties [tcl::mathfunc::max {*}$tie_loads] inputs to one tie cell"
  }
}
puts "spares: $spare_count spare cells in [expr {[llength $spare_clusters] / 4}] clusters"

# Spares are placed by the first legalization and kept there from then on
proc fix_spares {} {
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  puts "spares: $fixed spare cells fixed in place"
}
