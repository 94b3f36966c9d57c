# ============================================================================
# libraries.tcl    technology, cell libraries and timing corners
# ============================================================================

set_thread_count $threads

define_corners {*}[dict keys $corners]

dict for {corner tag} $corners {
  foreach vt $vt_tags {
    foreach pattern $lib_patterns {
      set name [string map [list VT ${vt}VT CORNER $tag] $pattern]
      read_liberty -corner $corner $platform_dir/lib/NLDM/$name
    }
  }
  # SRAMs have a typical view only, so it serves both corners
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}

set_dont_use $dont_use

# Only the floorplan reads LEF, since later stages take it from the database
proc read_technology {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

proc load_parasitics_model {} {
  global rc_tcl upper_layer_rc
  source $rc_tcl
  dict for {layer ohms} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $ohms
  }
}
