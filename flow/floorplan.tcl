# ============================================================================
# floorplan.tcl    outline, SRAM row, pins and taps
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
read_technology

read_verilog $::env(NETLIST)
link_design $top_module
read_sdc $::env(SDC)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Grid arithmetic in whole nanometres
proc to_grid {value step} {
  set step_nm [expr {round($step * 1000)}]
  return [expr {round($value * 1000 / $step_nm) * $step_nm / 1000.0}]
}

proc up_to_grid {value step} {
  set step_nm [expr {round($step * 1000)}]
  return [expr {int(ceil(round($value * 1000) / double($step_nm))) * $step_nm / 1000.0}]
}

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Flops count at their scan twin's area, since the swap comes before placement
set cell_area  0.0
set macro_area 0.0
set srams      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    if {[$master getName] eq $sram_master} {
      lappend srams $inst
    }
    continue
  }
  if {[regexp $scan_twin_pattern [$master getName] -> drive vt]} {
    set master [$db findMaster [format $scan_twin_format $drive $vt]]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

if {[llength $srams] != $sram_slots * $sram_pairs} {
  error "found [llength $srams] $sram_master instances, expected [expr {$sram_slots * $sram_pairs}]"
}

# The outline is frozen with the RTL, so it no longer follows the netlist
if {[llength $frozen_core] == 2} {
  lassign $frozen_core core_width core_height
} else {
  set core_needed [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_height [to_grid [expr {sqrt($core_needed / $core_aspect)}] $floorplan_step]
  set core_width  [to_grid [expr {$core_needed / $core_height}] $site_width]
}

if {$core_height < $sram_height + $row_min_width} {
  error "core height $core_height um leaves too little below the SRAM row"
}

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux  [expr {$core_ux + $core_margin}]
set die_uy  [expr {$core_uy + $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site      $site

source $tracks_tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "floorplan: cells %.1f um2 (scan twins), macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
  $core_width $core_height $die_ux $die_uy [expr {$core_width / $core_height}]]

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------

# Each lane pair has its three SRAMs in a cluster against the north edge.
# Slot 0 and slot 1 face each other over a channel, and slot 2 stands back to
# back with slot 1, facing the next tile. Odd tiles are mirrored, so the slot 2
# pin edges of tiles 0 and 1 (and of tiles 2 and 3) share one channel, and the
# outer SRAMs turn their backs to the ends of the strip.
set cluster_width [expr {[up_to_grid [expr {($sram_slots - 1) * $sram_width + $sram_channel + $sram_back_gap}] $site_width]
                         + [up_to_grid $sram_width $site_width]}]
set tile_width    [expr {$core_width / $sram_pairs}]
set end_gap       [to_grid [expr {($tile_width - $cluster_width) / 2.0}] $site_width]
if {$end_gap - $sram_halo < $row_min_width} {
  set end_gap 0.0
}
set inner_gap [expr {($core_width - $sram_pairs * $cluster_width - 2 * $end_gap) / ($sram_pairs - 1)}]
set inner_gap [expr {[up_to_grid $inner_gap $site_width] - $site_width}]
if {$inner_gap - 2 * $sram_halo < $row_min_width} {
  error [format "gap of %.2f um between SRAM clusters is too narrow for tapped rows" $inner_gap]
}

# Offset of each slot from the cluster's west edge in SRAM widths, channels
# and back-to-back gaps, and its orientation
set cluster_slots {
  0 {0 0 0 MY}
  1 {1 1 0 R0}
  2 {2 1 1 MY}
}
set mirrored_slots {
  0 {2 1 1 R0}
  1 {1 0 1 MY}
  2 {0 0 0 R0}
}

set sram_y  [expr {$core_uy - $sram_height}]
set sram_at [dict create]
foreach inst $srams {
  set name [$inst getName]
  # Names keep their escapes, as in g_slot\[0\].g_sram\[1\]
  if {![regexp {g_slot\\?\[([0-9]+)\\?\].*g_sram\\?\[([0-9]+)\\?\]} $name -> slot pair]} {
    error "cannot read slot and lane pair from $name"
  }
  if {$pair % 2} {
    lassign [dict get $mirrored_slots $slot] widths channels backs orient
  } else {
    lassign [dict get $cluster_slots $slot] widths channels backs orient
  }
  # Offsets round up to the site grid. SRAMs that stand back to back keep a
  # gap, because the 20 nm that rounding alone leaves breaks M4 spacing
  # between their edge shapes.
  set cluster_x [expr {$end_gap + $pair * ($cluster_width + $inner_gap)}]
  set offset    [expr {$widths * $sram_width + $channels * $sram_channel + $backs * $sram_back_gap}]
  set x [expr {$core_lx + $cluster_x + [up_to_grid $offset $site_width]}]
  place_macro -macro_name $name -location [list $x $sram_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  dict set sram_at $name [list $slot $pair $x $sram_y $orient]
  puts [format "floorplan: SRAM slot %d pair %d at (%.3f, %.3f) %s  %s" $slot $pair $x $sram_y $orient $name]
}

# Pin-edge strips, soft so that legalizing can still put hold buffers there.
# R0 has its pins on the west edge, MY on the east edge.
dict for {name where} $sram_at {
  lassign $where slot pair x y orient
  if {$orient eq "R0"} {
    set x1 [expr {$x - $sram_halo - $sram_pin_strip}]
    set x2 [expr {$x - $sram_halo}]
  } else {
    set x1 [expr {$x + $sram_width + $sram_halo}]
    set x2 [expr {$x1 + $sram_pin_strip}]
  }
  create_blockage -region [list $x1 [expr {$y - $sram_halo}] $x2 $core_uy] -soft
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $sram_halo \
  -halo_width_y   $sram_halo \
  -row_min_width  $row_min_width

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# A release that keeps a slot takes every signal pin, with its shape and
# place, from the slot's file; release 1.0 places them by side.
if {$slot_pins_file ne ""} {
  source $slot_pins_file
  set tech [ord::get_db_tech]
  set placed_ports [dict create]
  foreach pin $slot_pins {
    lassign $pin name layer x1 y1 x2 y2 status
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "slot pin $name is not a port of the netlist"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    # A pin takes no FIXED status here, and FIRM is written to DEF as FIXED
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    dict set placed_ports $name 1
  }

  set missing {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $placed_ports $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    error "ports without a slot pin: [lrange $missing 0 9]"
  }
} else {
  proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend names $name
          break
        }
      }
    }
    return [lsort -dictionary $names]
  }

  proc bus_bits {bus low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
    return $names
  }

  set placed_ports {}

  # Even spread along the north edge, for buses that feed a lane or a lane pair
  proc spread_pins {names layer x1 x2} {
    global placed_ports die_uy
    set step [expr {($x2 - $x1) / [llength $names]}]
    set x [expr {$x1 + $step / 2.0}]
    foreach name $names {
      place_pin -pin_name $name -layer $layer -location [list $x $die_uy] -force_to_die_boundary
      set x [expr {$x + $step}]
    }
    lappend placed_ports {*}$names
  }

  # The placer chooses among the tracks of a stretch of edge
  proc constrain_pins {names edge x1 x2} {
    global placed_ports
    if {[llength $names] == 0} {
      error "no ports for $edge:$x1-$x2"
    }
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $x1 $x2]
    lappend placed_ports {*}$names
  }

  set lanes      [expr {[llength [ports_matching {pix_tdata*}]] / 24}]
  set lane_width [expr {$core_width / $lanes}]
  set centre_x   [expr {$die_ux / 2.0}]

  # Pixel i over lane i on M5; on M7, the calibration records of the lanes
  # that an SRAM tile serves over that tile (records 2j and 2j+1 over tile j
  # of four, 4j to 4j+3 over tile j of two)
  set cal_bits [expr {256 / $sram_pairs}]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set x1 [expr {$core_lx + $lane * $lane_width}]
    spread_pins [bus_bits pix_tdata [expr {24 * $lane}] [expr {24 * $lane + 23}]] \
      [lindex $pin_layers_vertical 0] $x1 [expr {$x1 + $lane_width}]
  }
  for {set pair 0} {$pair < $sram_pairs} {incr pair} {
    set x1 [expr {$core_lx + $pair * $tile_width}]
    spread_pins [bus_bits cal_tdata [expr {$cal_bits * $pair}] [expr {$cal_bits * ($pair + 1) - 1}]] \
      [lindex $pin_layers_vertical 1] $x1 [expr {$x1 + $tile_width}]
  }

  constrain_pins [ports_matching {pix_tvalid pix_tready pix_tuser* pix_tlast
                                  cal_tvalid cal_tready cal_tuser* cal_tlast
                                  core_clk core_rst_n}] \
    top [expr {$centre_x - $north_centre_span / 2}] [expr {$centre_x + $north_centre_span / 2}]

  constrain_pins [ports_matching {out_*}] \
    bottom [expr {$centre_x - $south_centre_span / 2}] [expr {$centre_x + $south_centre_span / 2}]

  constrain_pins [ports_matching {csr_* galvo_* line_* cfg_clk cfg_rst_n}] \
    left $core_ly $core_uy

  # Scan ports in pairs up the east edge, chain k in band k
  set scan_ports [ports_matching {scan_*}]
  set band [expr {$core_height / $scan_chains}]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set y [expr {$core_ly + ($chain + 0.5) * $band}]
    place_pin -pin_name "scan_in\[$chain\]"  -layer [lindex $pin_layers_horizontal 0] \
      -location [list $die_ux $y] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer [lindex $pin_layers_horizontal 1] \
      -location [list $die_ux $y] -force_to_die_boundary
  }
  place_pin -pin_name $scan_enable_port -layer [lindex $pin_layers_horizontal 0] \
    -location [list $die_ux [expr {$core_ly + $core_height / 2.0}]] -force_to_die_boundary
  lappend placed_ports {*}$scan_ports

  set missing {}
  foreach name [ports_matching *] {
    if {[lsearch -exact $placed_ports $name] < 0} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    error "ports without a side: [lrange $missing 0 9]"
  }

  place_pins \
    -hor_layers       $pin_layers_horizontal \
    -ver_layers       $pin_layers_vertical \
    -corner_avoidance $core_margin
}

# ----------------------------------------------------------------------------
# Scan twins and results
# ----------------------------------------------------------------------------

source $flow_dir/scan_swap.tcl

file mkdir $results_dir/reports
set report [open $results_dir/reports/floorplan.rpt w]
puts $report [format "die        %9.3f x %7.3f um" $die_ux $die_uy]
puts $report [format "core       %9.3f x %7.3f um at (%.3f, %.3f)" $core_width $core_height $core_lx $core_ly]
puts $report [format "cells      %9.1f um2, flops counted as scan twins" $cell_area]
puts $report [format "macros     %9.1f um2" $macro_area]
puts $report [format "sized for  %9.1f %%" [expr {100 * $core_utilization}]]
puts $report "\nslot pair        x        y  orient  instance"
foreach name [lsort -dictionary [dict keys $sram_at]] {
  lassign [dict get $sram_at $name] slot pair x y orient
  puts $report [format "%4d %4d %8.3f %8.3f  %-6s  %s" $slot $pair $x $y $orient $name]
}
close $report
tee -append -file $results_dir/reports/floorplan.rpt report_design_area

write_db  $results_dir/floorplan.odb
write_def $results_dir/floorplan.def
