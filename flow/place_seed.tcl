# ============================================================================
# place_seed.tcl    start placement from an earlier layout's registers
# ============================================================================

# Puts each register and clock gate of the block at its place in a placed
# DEF that holds it by the same name, and returns how many it placed
proc seed_placement {def_file} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  set stream [open $def_file]
  set text [read $stream]
  close $stream

  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units]} {
    error "seed_placement: $def_file has no UNITS"
  }
  if {![regexp {\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS} $text -> components]} {
    error "seed_placement: $def_file has no COMPONENTS"
  }
  set scale [expr {double($units) / $def_units}]

  set seeded 0
  set missing 0
  foreach {match name x y orient} [regexp -all -inline \
      {\n\s*- (\S+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $components] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      incr missing
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
      continue
    }
    if {![$master isSequential] && ![string match ICG* [$master getName]]} {
      continue
    }
    $inst setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
    $inst setOrient [dict get {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90} $orient]
    $inst setPlacementStatus PLACED
    incr seeded
  }
  puts "seed_placement: $seeded registers and clock gates placed as in $def_file"
  return $seeded
}
