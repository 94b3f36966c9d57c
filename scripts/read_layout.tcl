# ============================================================================
# read_layout.tcl    loads a database, DEF or netlist for a check
# ============================================================================

proc read_layout {path} {
  global tech_lef cell_lefs macro_lefs top_module
  if {![file readable $path]} {
    error "cannot read $path"
  }
  switch -glob -- $path {
    *.odb {
      set steps [list [list read_db $path]]
    }
    *.def {
      set steps [lmap lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {list read_lef $lef}]
      lappend steps [list read_def $path]
    }
    *.v {
      set steps [lmap lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {list read_lef $lef}]
      lappend steps [list read_verilog $path] [list link_design $top_module]
    }
    default {
      error "$path is no .odb, .def or .v file"
    }
  }
  foreach step $steps {
    if {[catch {uplevel #0 $step} message]} {
      error "cannot read $path ([lindex $step 0]: $message)"
    }
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "$path holds no instances"
  }
  return $block
}
