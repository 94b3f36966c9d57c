# ============================================================================
# pdn.tcl    power grid from rails to the M9 mesh
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

read_db $results_dir/floorplan.odb

# ----------------------------------------------------------------------------
# Strap pitch from the drop budget
# ----------------------------------------------------------------------------

# Budget: 3% of 0.70 V, 21 mV on each net. Cells draw about 2 W/mm2
# (2.9 uA/um2), and clusters of flops up to seven times that. Each clocked
# SRAM draws 4 mW (5.7 mA) over its 16.72 x 42 um. Resistances are those of
# the sign-off: M1 1.27, M2 0.83, M5 0.46, M8 and M9 0.40 ohm a square, and
# 17.2 ohm (V2) down to 8.2 ohm (V7) a cut.
#
#   drop at 2 W/mm2, M8 every 10.8 um          M5 at 5.4 um   M5 at 10.8 um
#   M1 and M2 rails between M5 straps                0.2 mV          0.6 mV
#   V2 to V4, rail to M5                             0.4 mV          0.8 mV
#   M5 strap between M8 crossings                    0.9 mV          1.7 mV
#   V5 to V7, M5 to M8 (20 cuts)                     0.2 mV          0.5 mV
#   M8 between M9 straps                             0.2 mV          0.2 mV
#   sum                                              1.9 mV          3.8 mV
#
# A cluster of flops at seven times the mean then drops 13 mV with M5 at
# 5.4 um and 27 mV at 10.8 um, so M5 straps repeat every 5.4 um. Over the
# SRAMs they repeat every 2.16 um, which holds the path from an M8 crossing
# to the SRAM's M4 pins near 1.5 mV. M9 straps are the block's supply pins
# over their whole length, so M9 itself adds almost nothing.

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern "^${power_net}\$"  -power
add_global_connection -net $ground_net -pin_pattern "^${ground_net}\$" -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins

add_pdn_stripe -grid core_grid -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 2}]

# M6 pairs run between the M8 pairs, clear of the stacks that join M5 to M8.
# Where M8 pairs stand closer (release 1.2 and later), the M6 pairs are left
# out.
if {$m6_straps} {
  add_pdn_stripe -grid core_grid -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_offset
}

add_pdn_stripe -grid core_grid -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core_grid -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
if {$m6_straps} {
  add_pdn_connect -grid core_grid -layers {M5 M6}
}
# M5 joins M8 only where they cross, since arrays along M8 would lay M7 bars
# across every vertical M7 track. Default cut pitches break the V6 spacing
# rule, and default M8 to M9 arrays fail the wire checks.
add_pdn_connect -grid core_grid -layers {M5 M8} -cut_pitch $stack_cut_pitch \
  -max_rows $stack_max_rows
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# Supply pins of the SRAMs run along x on M4, so dense M5 straps reach them
define_pdn_grid -name sram_grid -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram_grid -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {M4 M5}
if {$m6_straps} {
  add_pdn_connect -grid sram_grid -layers {M5 M6}
}
add_pdn_connect -grid sram_grid -layers {M5 M8} -cut_pitch $stack_cut_pitch \
  -max_rows $stack_max_rows

pdngen

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning
}

write_db  $results_dir/pdn.odb
write_def $results_dir/pdn.def
