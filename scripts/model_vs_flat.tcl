# ============================================================================
# model_vs_flat.tcl    flat port timing beside the SS timing model
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set threads [expr {[info exists ::env(TARGET_THREADS)] ? $::env(TARGET_THREADS) : 4}]

# Ports compared, by edge, with the clock of their budget
set compared {
  north pix_tdata[0]        core_clk
  north pix_tdata[191]      core_clk
  north pix_tvalid          core_clk
  north pix_tready          core_clk
  north cal_tdata[0]        core_clk
  north cal_tdata[255]      core_clk
  north cal_tvalid          core_clk
  north cal_tready          core_clk
  south out_tdata[0]        core_clk
  south out_tdata[127]      core_clk
  south out_tvalid          core_clk
  south out_tready          core_clk
  west  csr_awvalid         cfg_clk
  west  csr_wdata[0]        cfg_clk
  west  csr_awready         cfg_clk
  west  csr_rdata[31]       cfg_clk
  west  galvo_valid         core_clk
  west  galvo_position[15]  core_clk
  west  line_trigger[0]     core_clk
}

# Slews and load at which the model's tables are read, near the middle of
# their index ranges
set clock_slew 40.0
set data_slew  40.0
set load       11.52

set corner ss

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc fail {text} {
  puts "FAIL  model_vs_flat: $text"
  puts "model_vs_flat: FAIL"
  exit 1
}

foreach name {COMPARE_DB COMPARE_SPEF COMPARE_SDC COMPARE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {COMPARE_DB COMPARE_SPEF COMPARE_SDC} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}

# One corner a session, since with both loaded the fast figures can take
# the slow SRAM delays
set corners [list $corner [dict get $corners $corner]]
source $flow_dir/libraries.tcl
read_db $::env(COMPARE_DB)

# The SDC is the one the models are written from, without set_driving_cell,
# so that set_input_transition below sets the port slews
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
load_parasitics_model
read_spef $::env(COMPARE_SPEF)

# ----------------------------------------------------------------------------
# Port conditions
# ----------------------------------------------------------------------------

# Each compared port is timed from the clock edge at its clock port, as a
# model arc is. The SDC's delays from the mean arrival are taken off.
set_input_transition $clock_slew [get_ports {core_clk cfg_clk}]

set rows {}
foreach {edge name clock} $compared {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    fail "no port $name"
  }
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    unset_input_delay -clock $clock $port
    set_input_delay 0 -clock $clock $port
    set_input_transition $data_slew $port
  } elseif {$direction eq "output"} {
    unset_output_delay -clock $clock $port
    set_output_delay 0 -clock $clock $port
    set_load $load $port
  } else {
    fail "$name is neither an input nor an output"
  }
  lappend rows [list $edge $name $direction $clock]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Setup and hold of an input in the model's terms: data delay to each
# register, less its clock delay, plus its check, the worst over registers.
# Clock-to-output is the arrival at the port from the clock port's edge.
proc input_check {port clock kind} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1]
  set worst ""
  set count 0
  foreach end $ends {
    if {![$end is_check] || [get_name [get_property $end endpoint_clock]] ne $clock} {
      continue
    }
    incr count
    set data   [expr {[$end data_arrival_time] * 1e12}]
    set tree   [expr {[$end target_clk_delay] * 1e12}]
    set check  [expr {[$end margin] * 1e12}]
    set figure [expr {$kind eq "setup" ? $data - $tree + $check : $tree - $data + $check}]
    if {$worst eq "" || $figure > $worst} {
      set worst $figure
    }
  }
  if {$count == 0} {
    fail "no $kind check on $clock from [get_full_name $port]"
  }
  return [list $worst $count]
}

proc output_delay {port clock kind} {
  set delay [expr {$kind eq "max" ? "max" : "min"}]
  set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    fail "no $kind path to [get_full_name $port]"
  }
  set end [lindex $ends 0]
  if {[get_name [get_property $end startpoint_clock]] ne $clock} {
    fail "[get_full_name $port] is launched by [get_name [get_property $end startpoint_clock]], not $clock"
  }
  return [list [expr {[$end data_arrival_time] * 1e12}] 1]
}

proc measure {rows} {
  set found [dict create]
  foreach row $rows {
    lassign $row edge name direction clock
    set port [get_ports $name]
    if {$direction eq "input"} {
      foreach kind {setup hold} {
        dict set found $name $kind [input_check $port $clock $kind]
      }
    } else {
      foreach kind {max min} {
        dict set found $name $kind [output_delay $port $clock $kind]
      }
    }
  }
  return $found
}

# With the SDC's derates first, then without any
set with_ocv [measure $rows]
unset_timing_derate
set without_ocv [measure $rows]

# SRAM pins on port paths, since the SRAM views are typical only
set sram_pins 0
foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only] \
                    [get_fanin -to [all_outputs] -startpoints_only]] {
  if {![get_property $pin is_port] && [get_property [get_cells -of_objects $pin] is_macro]} {
    incr sram_pins
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set stream [open $::env(COMPARE_OUT) w]
puts $stream "# model_vs_flat: flat port timing of $::env(COMPARE_DB)"
puts $stream "corner      $corner"
puts $stream "database    $::env(COMPARE_DB)"
puts $stream "parasitics  $::env(COMPARE_SPEF)"
puts $stream "constraints $::env(COMPARE_SDC)"
puts $stream [format "clock_slew  %.2f ps" $clock_slew]
puts $stream [format "data_slew   %.2f ps" $data_slew]
puts $stream [format "load        %.2f fF" $load]
puts $stream "sram_pins   $sram_pins"
puts $stream ""
puts $stream [format "%-6s %-20s %-7s %-9s %-6s %10s %10s %9s" \
  edge port dir clock figure no_ocv_ps ocv_ps registers]
foreach row $rows {
  lassign $row edge name direction clock
  set kinds [expr {$direction eq "input" ? {setup hold} : {max min}}]
  foreach kind $kinds {
    lassign [dict get $without_ocv $name $kind] plain count
    lassign [dict get $with_ocv $name $kind] derated
    set line [format "%-6s %-20s %-7s %-9s %-6s %10.2f %10.2f %9d" \
      $edge $name $direction $clock $kind $plain $derated $count]
    puts $stream $line
    puts $line
  }
}
puts $stream "end"
close $stream

puts "model_vs_flat: PASS, [llength $rows] ports written to $::env(COMPARE_OUT)"
exit 0
