# ============================================================================
# make_case.tcl    layout with its clock trees taken out
# ============================================================================

# Each buffer of a clock tree is removed and its loads are moved onto its
# input net, so every clock pin hangs on the port or on a clock gate again.
# Wires of the touched nets are dropped, since they no longer fit them.

foreach name {CASE_DB CASE_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(CASE_DB)
set block [ord::get_db_block]

proc drop_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set removed 0
foreach clock {core_clk cfg_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no clock port $clock"
  }
  set queue [list [$port getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set buffers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|CKBUF|CLKBUF)} $master]} {
        lappend buffers $inst
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        error "$clock tree has an inverter, [$inst getName], which this case cannot take out"
      } elseif {[string match ICG* $master]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend queue $gated
        }
      }
    }
    foreach inst $buffers {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        foreach load [$output getITerms] {
          $load disconnect
          $load connect $net
        }
        drop_wire $output
        odb::dbNet_destroy $output
      }
      incr removed
    }
    if {[llength $buffers] > 0} {
      drop_wire $net
      lappend queue $net
    }
  }
}

write_db $::env(CASE_OUT)
puts "make_case: $removed clock buffers taken out -> $::env(CASE_OUT)"
