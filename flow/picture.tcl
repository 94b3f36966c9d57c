# ============================================================================
# picture.tcl    PNG of a stage's DEF
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set threads 8
source $flow_dir/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The mesh on M8 and M9 would hide the cells
save_image -width 1400 \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(PICTURE_PNG)
