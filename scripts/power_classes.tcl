# ============================================================================
# power_classes.tcl    TT power of a final layout broken into classes
# ============================================================================
#
# Reads a final database, its SPEF and the dumps of the bench's workload,
# quarter_load and idle windows (as power_ratios.sh makes them), and splits
# each run's power by instance into classes: the clock tree above and below
# the clock gates, the gates, the flops' clock pins (gated and free-running)
# and their data, combinational logic by unit, repair and port buffers, hold
# and delay cells (scan enable, scan data, functional), the scan enable
# tree, spares and SRAMs, and leakage by threshold voltage. The classes add
# up to report_power's total, which the script checks.
#
# A flop's clock-pin power is its power with the activity of every other
# pin and of its outputs set to zero; its data power is the rest.
#
# Environment: POWER_DB, POWER_SDC, POWER_SPEF, POWER_VCD_DIR, POWER_SCOPE,
# POWER_OUT (folder for the tables). Exit 1 if anything cannot be read or
# the classes do not add up.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set threads [expr {[info exists ::env(TARGET_THREADS)] ? $::env(TARGET_THREADS) : 4}]
set runs         {workload quarter_load idle}
set power_corner {tt TT}
set clock_ports  {core_clk cfg_clk}
set sum_tolerance 1e-3

proc need_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
}

proc is_buffer_master {master} {
  return [regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]
}
proc is_flop_master {master} {
  return [regexp {^(DFF|SDF|DHL|DLL)} $master]
}
proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    return $vt
  }
  return other
}

# The unit of a cell is the first part of its hierarchical name
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(g_lane\[[0-9]+\]|g_pair\[[0-9]+\]|u_[a-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# ---------------------------------------------------------------- structure
# Walks the clock nets from the ports through buffers and gates, then the
# scan enable net through buffers, and sorts every instance into a class.
proc classify {block} {
  global clock_ports
  set class  [dict create]
  set unitof [dict create]
  set gated  [dict create]

  # Clock network: level 0 above every gate, level 1 below one
  set queue {}
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "no port $port"
    }
    lappend queue [list [$bterm getNet] 0 ""]
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net below gate
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set name   [$inst getName]
      set master [[$inst getMaster] getName]
      set spare  [string match spare_* $name]
      if {[[$inst getMaster] isBlock]} {
        dict set class $name sram
        dict set gated $name [expr {$below ? $gate : ""}]
      } elseif {[string match ICG* $master] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set class $name [expr {$spare ? "spare_gate" : "clock_gate"}]
        lappend queue [list [output_net $inst] 1 $name]
      } elseif {[is_flop_master $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set class $name [expr {$spare ? "spare_flop" : "flop"}]
        dict set gated $name [expr {$below ? $gate : ""}]
      } elseif {[is_buffer_master $master]} {
        dict set class $name [expr {$below ? "tree_below" : "tree_above"}]
        lappend queue [list [output_net $inst] $below $gate]
      }
    }
  }

  # Scan enable tree: buffers from the port to the enable pins
  set bterm [$block findBTerm scan_en]
  if {$bterm eq "NULL"} {
    error "no port scan_en"
  }
  set queue [list [$bterm getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $class $name]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[is_buffer_master $master]} {
        dict set class $name [expr {[string match hold* $name] ? "hold_scan_enable" : "scan_enable_tree"}]
        lappend queue [output_net $inst]
      }
    }
  }

  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set m      [$inst getMaster]
    set master [$m getName]
    dict set unitof $name [unit_of $name]
    if {[dict exists $class $name]} {
      continue
    }
    if {[$m getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match FILLER* $name] || [string match TAP* $name]} {
      dict set class $name physical
    } elseif {[string match spare_* $name]} {
      dict set class $name spare_logic
    } elseif {[$m isBlock]} {
      dict set class $name sram
    } elseif {[is_flop_master $master]} {
      # A flop that no clock port reaches
      dict set class $name flop
      dict set gated $name "?"
    } elseif {[string match sram_read* $name]} {
      dict set class $name sram_read_buffer
    } elseif {[string match hold* $name]} {
      dict set class $name [hold_kind $inst]
    } elseif {[string match TIE* $master]} {
      dict set class $name tie
    } elseif {[dict get $unitof $name] eq ""} {
      dict set class $name repair_buffer
    } else {
      dict set class $name logic
    }
  }
  return [list $class $unitof $gated]
}

# A hold cell is classed by the pins it feeds through further buffers
proc hold_kind {inst} {
  set pins {}
  set queue [list [output_net $inst]]
  set steps 0
  while {[llength $queue] > 0 && $steps < 200} {
    incr steps
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[is_buffer_master [[$sink getMaster] getName]]} {
        lappend queue [output_net $sink]
      } elseif {[[$sink getMaster] isBlock]} {
        lappend pins SRAM
      } else {
        lappend pins [[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $pins] > 0 && [llength [lsearch -all -inline -not -exact $pins SI]] == 0} {
    return hold_scan_data
  }
  if {[llength $pins] > 0 && [llength [lsearch -all -inline -not -exact $pins SE]] == 0} {
    return hold_scan_enable
  }
  if {[llength $pins] > 0 && [llength [lsearch -all -inline -not -exact $pins SRAM]] == 0} {
    return hold_sram_inputs
  }
  return hold_functional
}

# ---------------------------------------------------------------- power
proc instance_powers {} {
  set result [dict create]
  set scene [sta::cmd_scene]
  foreach inst [get_cells *] {
    dict set result [[sta::sta_to_db_inst $inst] getName] [sta::instance_power $inst $scene]
  }
  return $result
}

proc design_total {} {
  with_output_to_variable text {report_power -digits 6}
  foreach line [split $text \n] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> i s l t]} {
      return [list $i $s $l $t]
    }
  }
  error "report_power gave no Total line"
}

# Zero the activity of every flop pin but the clock, and of their outputs
proc quiet_flop_data {block class} {
  set pins {}
  dict for {name kind} $class {
    if {$kind ni {flop spare_flop}} {
      continue
    }
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin ne "CLK" && [$iterm getNet] ne "NULL"} {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
  set_power_activity -pins $pins -activity 0 -duty 0
  return [llength $pins]
}

proc add {dictname key values} {
  upvar $dictname d
  if {![dict exists $d $key]} {
    dict set d $key {0 0 0 0}
  }
  set old [dict get $d $key]
  dict set d $key [lmap a $old b $values {expr {$a + $b}}]
}

proc run_report {} {
  global flow_dir corners power_corner runs sum_tolerance
  need_env {POWER_DB POWER_SDC POWER_SPEF POWER_VCD_DIR POWER_SCOPE POWER_OUT}
  foreach file [list $::env(POWER_DB) $::env(POWER_SDC) $::env(POWER_SPEF)] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  foreach run $runs {
    if {![file readable $::env(POWER_VCD_DIR)/$run.vcd]} {
      error "cannot read $::env(POWER_VCD_DIR)/$run.vcd"
    }
  }
  file mkdir $::env(POWER_OUT)

  set corners $power_corner
  uplevel #0 [list source $flow_dir/libraries.tcl]
  read_db $::env(POWER_DB)
  read_sdc $::env(POWER_SDC)
  load_parasitics_model
  read_spef $::env(POWER_SPEF)
  set block [ord::get_db_block]
  puts "power_classes: $::env(POWER_DB) at [lindex $power_corner 0], SPEF $::env(POWER_SPEF)"

  lassign [classify $block] class unitof gated
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Counts of each class, and the SRAMs' clock, enable and write nets for
  # the access count
  set counts [dict create]
  dict for {name kind} $class {
    dict incr counts $kind
  }
  set f [open $::env(POWER_OUT)/class_counts.csv w]
  puts $f "class,cells"
  foreach kind [lsort [dict keys $counts]] {
    puts $f "$kind,[dict get $counts $kind]"
  }
  close $f
  set f [open $::env(POWER_OUT)/sram_nets.csv w]
  puts $f "sram,clk_net,ce_net,we_net,clock_gate"
  dict for {name kind} $class {
    if {$kind eq "sram"} {
      set inst [$block findInst $name]
      set nets [lmap pin {clk ce_in we_in} {[[$inst findITerm $pin] getNet] getName}]
      puts $f "$name,[join $nets ,],[dict get $gated $name]"
    }
  }
  close $f

  set rows [dict create]
  foreach run $runs {
    unset_power_activity -global
    read_vcd -nets -scope $::env(POWER_SCOPE) $::env(POWER_VCD_DIR)/$run.vcd
    set total [design_total]
    set full  [instance_powers]
    set quieted [quiet_flop_data $block $class]
    set clockonly [instance_powers]
    puts "power_classes: $run, [format %.3f [expr {1e3 * [lindex $total 3]}]] mW in all, $quieted flop data pins quieted for the clock part"

    set by [dict create]
    set leak [dict create]
    set flopunits [dict create]
    dict for {name p} $full {
      if {![dict exists $class $name]} {
        error "$name has no class"
      }
      set kind [dict get $class $name]
      set unit [dict get $unitof $name]
      set vt   [expr {$kind eq "sram" ? "SRAM" : [vt_of [dict get $masters $name]]}]
      add leak $vt [list 0 0 [lindex $p 2] [lindex $p 2]]
      switch -- $kind {
        flop - spare_flop {
          set c [dict get $clockonly $name]
          set clk [list [lindex $c 0] [lindex $c 1] [lindex $p 2] [expr {[lindex $c 0] + [lindex $c 1] + [lindex $p 2]}]]
          set data [lmap a $p b $clk {expr {$a - $b}}]
          set g [dict get $gated $name]
          set tag [expr {$kind eq "spare_flop" ? "spare flops, clock pins" : ($g eq "" ? "flops free-running, clock pins" : "flops gated, clock pins")}]
          add by $tag $clk
          add by [expr {$kind eq "spare_flop" ? "spare flops, data" : "flops, data"}] $data
          set ftag [expr {$kind eq "spare_flop" ? "spares" : ($unit eq "" ? "(none)" : $unit)}]
          add flopunits "$ftag,[expr {$g eq "" ? "free" : "gated"}]" $clk
          add flopunits "$ftag,data" $data
        }
        logic {
          add by "logic, $unit" $p
        }
        default {
          add by $kind $p
        }
      }
    }
    dict set rows $run [list $total $by $leak $flopunits]
  }

  # Tables: mW per class and run, then leakage by Vt, then flops by unit
  set labels [dict create]
  foreach run $runs {
    foreach key [dict keys [lindex [dict get $rows $run] 1]] {
      dict set labels $key 1
    }
  }
  set f [open $::env(POWER_OUT)/power_classes.csv w]
  puts $f "class,cells,[join [lmap r $runs {string cat $r _mW}] ,],workload_internal_mW,workload_switching_mW,workload_leakage_mW"
  set failures 0
  set sums [dict create]
  foreach key [lsort [dict keys $labels]] {
    set values {}
    foreach run $runs {
      set by [lindex [dict get $rows $run] 1]
      set v [expr {[dict exists $by $key] ? [dict get $by $key] : {0 0 0 0}}]
      lappend values [format %.4f [expr {1e3 * [lindex $v 3]}]]
      dict set sums $run [expr {([dict exists $sums $run] ? [dict get $sums $run] : 0) + [lindex $v 3]}]
      if {$run eq "workload"} {
        set w $v
      }
    }
    set kind [regsub {, .*} $key ""]
    set n ""
    if {[string match "logic, *" $key]} {
      set unit [string range $key 7 end]
      set n 0
      dict for {name k} $class {
        if {$k eq "logic" && [dict get $unitof $name] eq $unit} {
          incr n
        }
      }
    } elseif {[dict exists $counts $key]} {
      set n [dict get $counts $key]
    }
    puts $f "\"$key\",$n,[join $values ,],[format %.4f [expr {1e3 * [lindex $w 0]}]],[format %.4f [expr {1e3 * [lindex $w 1]}]],[format %.4f [expr {1e3 * [lindex $w 2]}]]"
  }
  close $f

  foreach run $runs {
    set total [lindex [lindex [dict get $rows $run] 0] 3]
    set sum [dict get $sums $run]
    set text [format "%s: classes add to %.4f mW, report_power %.4f mW" $run [expr {1e3 * $sum}] [expr {1e3 * $total}]]
    if {abs($sum - $total) > $sum_tolerance * $total} {
      puts "FAIL  $text"
      incr failures
    } else {
      puts "pass  $text"
    }
  }

  set f [open $::env(POWER_OUT)/leakage_vt.csv w]
  puts $f "vt,leakage_mW"
  set leak [lindex [dict get $rows workload] 2]
  foreach vt [lsort [dict keys $leak]] {
    puts $f "$vt,[format %.5f [expr {1e3 * [lindex [dict get $leak $vt] 2]}]]"
  }
  close $f

  set f [open $::env(POWER_OUT)/flops_by_unit.csv w]
  puts $f "unit,part,flops,[join [lmap r $runs {string cat $r _mW}] ,]"
  set fcount [dict create]
  dict for {name kind} $class {
    if {$kind eq "flop"} {
      set unit [dict get $unitof $name]
      set unit [expr {$unit eq "" ? "(none)" : $unit}]
      dict incr fcount "$unit,[expr {[dict get $gated $name] eq "" ? "free" : "gated"}]"
    } elseif {$kind eq "spare_flop"} {
      dict incr fcount "spares,[expr {[dict get $gated $name] eq "" ? "free" : "gated"}]"
    }
  }
  set keys [dict keys [lindex [dict get $rows workload] 3]]
  foreach key [lsort $keys] {
    set values {}
    foreach run $runs {
      set fu [lindex [dict get $rows $run] 3]
      set v [expr {[dict exists $fu $key] ? [dict get $fu $key] : {0 0 0 0}}]
      lappend values [format %.4f [expr {1e3 * [lindex $v 3]}]]
    }
    set n [expr {[dict exists $fcount $key] ? [dict get $fcount $key] : ""}]
    puts $f "$key,$n,[join $values ,]"
  }
  close $f

  # Every cell's class and master
  set f [open $::env(POWER_OUT)/cell_classes.txt w]
  dict for {name kind} $class {
    if {$kind ne "physical"} {
      puts $f "$name [dict get $masters $name] $kind"
    }
  }
  close $f

  # The free-running flops by name, for the reasons
  set f [open $::env(POWER_OUT)/free_running_flops.txt w]
  dict for {name kind} $class {
    if {$kind eq "flop" && [dict get $gated $name] eq ""} {
      puts $f $name
    }
  }
  close $f
  return $failures
}

if {[catch run_report failures]} {
  puts "FAIL  power_classes: $failures"
  puts "power_classes: FAIL, the analysis could not run"
  exit 1
}
if {$failures > 0} {
  puts "power_classes: FAIL, the classes do not add up to the total"
  exit 1
}
puts "power_classes: PASS, tables in $::env(POWER_OUT)"
exit 0
