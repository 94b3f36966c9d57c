# ============================================================================
# picture.tcl    PNG of the ECO's layout, new cells marked
# ============================================================================

set flow_dir [file normalize [file dirname [info script]]/../flow]
set threads 8
source $flow_dir/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Every cell that release 1.0 lacks is highlighted
set added [open $::env(PICTURE_ADDED)]
foreach name [split [string trim [read $added]] "\n"] {
  select -type Inst -name $name -highlight 0
}
close $added

save_image -width 1400 \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(PICTURE_PNG)
