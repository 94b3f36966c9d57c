# ============================================================================
# scan_swap.tcl    flops to their scan twins, scan enable wired
# ============================================================================

# scan_replace crashes on ASAP7, so the flops are swapped on the database.
# SI stays open until the chains are stitched.

set db    [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
  error "no port $scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# The twin has more pins than the flop, so swapMaster refuses it: each flop
# is remade under its own name on the twin, with its D, CLK and QN nets.
set swapped 0
set left_over {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp $scan_twin_pattern $master_name -> drive vt]} {
    set twin [$db findMaster [format $scan_twin_format $drive $vt]]
    if {$twin eq "NULL"} {
      error "no master [format $scan_twin_format $drive $vt]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend left_over "[$inst getName] ($master_name)"
  }
}

# Every register must shift, so a flop without a twin stops the flow
if {[llength $left_over] > 0} {
  error "[llength $left_over] registers have no scan twin, such as [lindex $left_over 0]"
}
puts "scan_swap: $swapped flops now scan flops, SE on $scan_enable_port"
