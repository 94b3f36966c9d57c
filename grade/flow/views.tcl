# ============================================================================
# views.tcl    hand-off views of the final block, one per session
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# A timing view loads its own corner alone, since with both corners loaded
# the fast view can take the slow clock-to-output of the SRAMs.
set view $::env(VIEW)
if {[info exists ::env(VIEW_SCENE)]} {
  set scene $::env(VIEW_SCENE)
  set corners [dict create $scene [dict get $corners $scene]]
  set timing_scenes [list $scene]
}
source $flow_dir/libraries.tcl

set final_dir $results_dir/final
set views_dir $results_dir/views
file mkdir $views_dir

read_db $final_dir/$top_module.odb

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $views_dir/$top_module.lef
  }
  sdc {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    load_parasitics_model
    read_spef $final_dir/$top_module.spef
    write_sdc -map_hpins $views_dir/${top_module}_$::env(VIEW_MODE).sdc
  }
  lib {
    # The constraints come without set_driving_cell, which would otherwise
    # count the slow library's driver into every arc of the view
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    load_parasitics_model
    read_spef -corner $scene $final_dir/$top_module.spef
    write_timing_model -scene $scene -library_name ${top_module}_$scene \
      $views_dir/${top_module}_$scene.lib
  }
  default {
    error "no view named $view"
  }
}
