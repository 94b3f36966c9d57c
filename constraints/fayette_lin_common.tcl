# ============================================================================
# fayette_lin_common.tcl    margins and port environment of both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

proc port_inputs {args} {
    get_ports $args -filter "direction == input"
}

proc port_outputs {args} {
    get_ports $args -filter "direction == output"
}

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# Port delays count from the tree's mean arrival, so the clocks are
# propagated once the tree is built and the file is read again
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so their delays carry 10% each
# way: fakeram_256x64 in releases 1.0 to 1.5, fakeram_256x128 in release
# 1.6. Only a macro whose view is loaded is named, since a derate given an
# empty list would fall on every cell.
foreach sram_cell {fakeram_256x64 fakeram_256x128} {
  set sram_lib_cells [get_lib_cells -quiet */$sram_cell]
  if {[llength $sram_lib_cells] > 0} {
    set_timing_derate -early -cell_delay 0.90 $sram_lib_cells
    set_timing_derate -late  -cell_delay 1.10 $sram_lib_cells
  }
}

# ----------------------------------------------------------------------------
# Mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
