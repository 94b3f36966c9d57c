# ============================================================================
# settings.tcl    layout settings of fayette_lin by stage
# ============================================================================

set top_module   fayette_lin
set results_dir  $::env(RESULTS)
set threads      [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags      {R L SL}
set cell_lefs    [lmap tag $vt_tags {string cat $platform_dir/lef/asap7sc7p5t_28_ $tag _1x_220121a.lef}]
set sram_master  fakeram_256x64
set macro_lefs   [list $platform_dir/lef/$sram_master.lef]
set macro_libs   [list $platform_dir/lib/NLDM/$sram_master.lib]
set tracks_tcl   $platform_dir/openRoad/make_tracks.tcl
set rc_tcl       $platform_dir/setRC.tcl

# Liberty files of one Vt and corner, VT and CORNER filled in
set lib_patterns {
  asap7sc7p5t_AO_VT_CORNER_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_VT_CORNER_nldm_220122.lib.gz
  asap7sc7p5t_OA_VT_CORNER_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_VT_CORNER_nldm_220123.lib
  asap7sc7p5t_SIMPLE_VT_CORNER_nldm_211120.lib.gz
}

# Setup binds at SS, hold at FF
set corners      {ss SS ff FF}

set site         asap7sc7p5t
set site_width   0.054
set tap_master   TAPCELL_ASAP7_75t_R

set dont_use {
  *x1p*_ASAP7*  *xp*_ASAP7*  DFFHQx4*  DFFLQ*  SDFL*
  DFFASR*  ICG*  DHL*  DLL*
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization   0.62
set core_aspect        6.0
set core_margin        2.16

# Core width and height frozen with the RTL at commit 7024af4, as the first
# sizing from its netlist at 62% gave them
set frozen_core        {409.806 66.960}

# The core's edges keep a step of 8 rows and 45 M4 tracks, so the pins of an
# SRAM flush with the north edge sit on M4 tracks
set floorplan_step     2.16

# The core is sized for the scan twins that replace the flops in this stage
set scan_twin_pattern  {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$}
set scan_twin_format   SDFHx%s_ASAP7_75t_%s

set sram_slots         3
set sram_pairs         4
set sram_width         16.72
set sram_height        42.00
set sram_halo          1.08
set sram_pin_strip     2.16

# Channel between facing pin edges, wide enough that its rows keep taps
set sram_channel       17.28

# Gap between SRAMs that stand back to back
set sram_back_gap      0.216
set row_min_width      14.0

set tap_distance       25

# Release 1.0 places the pins by side; a later release may keep a slot's
# pins from a file of placed pins (name, layer, box, status) instead
set slot_pins_file     ""

set pin_layers_horizontal  {M4 M6}
set pin_layers_vertical    {M5 M7}
set north_centre_span      24.0
set south_centre_span      64.0

set signal_layers      M2-M7
set clock_layers       M4-M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net          VDD
set ground_net         VSS
set rail_width         0.018

set m5_strap_width     0.12
set m5_strap_spacing   0.072
set m5_strap_pitch     5.4
set sram_strap_pitch   2.16

set m6_straps         1
set m6_strap_width     0.288
set m6_strap_spacing   0.096
set m6_strap_pitch     10.8
set m6_offset          1.08

set mesh_width         1.6
set mesh_spacing       1.0
set mesh_pitch         10.8
set m8_pitch           $mesh_pitch
set m8_offset          [expr {$mesh_pitch / 2}]

set stack_cut_pitch    0.078

# A stack from M5 to M8 as tall as the 1.6 um M8 strap leaves M6 and M7 pads
# over the deck's 640 nm width limit, so the stack keeps a few rows of cuts
set stack_max_rows     4
set m8_m9_cut_pitch    0.114

# The kit gives M8 and M9 no resistance, so these come from its extraction rules
set upper_layer_rc     {M8 8.4e-3 M9 8.9e-3}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.70
set setup_margin       0.0
set hold_margin        0.0
set report_path_count  20
set slvt_share_max     0.32

# Rounds that move the end cells of paths within the margin to a faster Vt
# twin, before timing repair in placement and after the clock tree
set place_swap_rounds  0
set cts_swap_rounds    0

# Spare cells: a kit file of the release (empty for none), read after global
# placement
set spare_kit_file     ""

# Buffer put at every SRAM read pin after global placement, so that a
# standard cell drives the wire to the pin's loads (release 1.6; empty for
# none)
set sram_read_buffer   ""
set sram_read_buffer_um 0.0

# Spare gates' enables: tied high, or taken from the reset tree's stages of
# each clock (regular expressions on the flops' names); spare flops in the
# middle of their chains, or after every design flop of their chain
set spare_gate_enable  high
set spare_reset_stages {}
set spare_flops_last   0

set scan_chains        16
set scan_clocks        {core_clk cfg_clk}
set scan_enable_port   scan_en

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set timing_scenes      [dict keys $corners]

# Clock wires are estimated on M5 (19 ohm/um) rather than at the kit's
# 51 ohm/um, which belongs to no layer the trees are routed on
set clock_wire_layer   M5
set clock_buffers {
  BUFx4_ASAP7_75t_L  BUFx6f_ASAP7_75t_L  BUFx8_ASAP7_75t_L   BUFx10_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set clock_root_buffer  BUFx24_ASAP7_75t_L

# Slew at register clock pins, aimed at the slow corner so that the typical
# one stays under 60 ps
set clock_max_slew     60
set clock_max_skew     40

# cfg_clk is delayed at its root until its mean arrival meets core_clk's
set balance_buffer     BUFx4_ASAP7_75t_R
set balance_tolerance  6
set balance_limit      24

set cts_setup_margin   10.0

# Buffers put behind clock gates after the tree: gate name pattern, cell,
# count (release 1.5)
set clock_gate_delays  {}

# Worst scan enable hold at FF that delay cells at the scan enable root aim
# for on global routes, with scan_en taken scan_enable_early ps early (0: no
# delay cells); the hold repairs then take it as early too
set scan_enable_root_target 0.0
set scan_enable_root_limit  12
set scan_enable_delay_cell  HB4xp67_ASAP7_75t_R
set scan_enable_early       0.0

# Delay cells that hold repair alone may use
set hold_delay_cells   {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set cts_hold_margin    10.0
set scan_hold_margin   3.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set rcx_rules          $platform_dir/rcx_patterns.rules

# Share of each layer's tracks that global routing leaves to detailed
# routing, less on the wide upper layers, whose tracks detailed routing fills
# more easily than those of M2 to M5
set route_adjustments {
  M2 0.25  M3 0.25  M4 0.20  M5 0.20  M6 0.10  M7 0.10
}
set route_iterations   50

set route_setup_margin 10.0
set route_hold_margin  10.0
set route_scan_margin  2.0

# Margins that the repair of the routed layout aims for on extracted wires
set eco_setup_margin   10.0
set eco_hold_margin    8.0

# Extracted wires are read after the constraints, since the port loads of a
# later set_load are timed wrongly until the parasitics are read again
# (release 1.5; 0: the constraints last, as releases 1.0 to 1.4 were built)
set spef_after_sdc     0

# Hold of the scan enable tree in that repair (release 1.3 and later), with
# scan_en taken this early (ps)
set eco_scan_enable_hold  0
set eco_scan_enable_early 0.0

# Hold margin of the scan paths in a repair of their own after that one, with
# scan_en free and taken early (release 1.5; 0: none)
set eco_scan_hold_margin  0.0

# Hold uncertainty at the SRAM clock pins in that repair, the constraints'
# 8 ps and as much again
set sram_clock_pin            clk
set eco_sram_hold_uncertainty 16.0

# Power recovery on the routed layout (release 1.5, make RECOVER=1): cells
# whose setup slack exceeds the margin by each step in turn take a slower
# twin, and then, if asked, the next smaller drive
set recover_setup_margin  14.0
set recover_vt_steps      {120 80 50 30 20}
set recover_downsize      0

# A smaller drive stays only if its output slew at SS stays under this (ps),
# and rounds of taking back after the new routes stop at this count
set recover_slew_limit    320.0
set recover_take_back_rounds 0

# Detailed routing starts only from a global route that meets setup within this
set route_setup_gate   -15.0

# Fill of every Vt, since a gap takes the implant of the cells beside it
set filler_masters {}
foreach tag $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${cell}_ASAP7_75t_$tag
  }
}

# ----------------------------------------------------------------------------
# Release settings
# ----------------------------------------------------------------------------

# A release other than 1.0 names its own settings files, read last
if {[info exists ::env(FLOW_SETTINGS)]} {
  foreach release_settings $::env(FLOW_SETTINGS) {
    source $release_settings
  }
}
