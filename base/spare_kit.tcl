# ============================================================================
# spare_kit.tcl    spare cells of release 1.3: kit and clusters
# ============================================================================

# Read by flow/spares.tcl after global placement, and by base/spares.py for
# the reach check and the hand-off list. The plan (base/README.rst, section
# 2) gives the reasons for the mix, the count and the pattern.

# ----------------------------------------------------------------------------
# Kit of one cluster: kind, cell, count
# ----------------------------------------------------------------------------

# Gates of small fixes: inverters, buffers, NAND, NOR, AND, OR, an AND-OR and
# an OR-AND-invert of three inputs, AO22 as a 2:1 mux (with one inverter for
# the select), and an XOR. LVT like the design's faster gates; one BUFx4 in
# SLVT for a spare that must drive across a cluster pitch at 625 ps.
set spare_cells {
  inv    INVx1_ASAP7_75t_L    2
  inv    INVx3_ASAP7_75t_L    1
  buf    BUFx2_ASAP7_75t_L    1
  buf    BUFx4_ASAP7_75t_SL   1
  nand2  NAND2x1_ASAP7_75t_L  2
  nor2   NOR2x1_ASAP7_75t_L   2
  and2   AND2x2_ASAP7_75t_L   1
  or2    OR2x2_ASAP7_75t_L    1
  ao21   AO21x1_ASAP7_75t_L   1
  oai21  OAI21x1_ASAP7_75t_L  1
  mux    AO22x1_ASAP7_75t_L   2
  xor2   XOR2x1_ASAP7_75t_L   1
}

# Registers: scan flops of the design's own cell and Vt, behind a clock gate
# whose enable is tied high and whose test enable is scan_en. A core cluster
# has two core_clk flops behind one gate; a cluster over the register file
# has one core_clk flop and gate, and one cfg_clk flop and gate.
set spare_flop_cell  SDFHx1_ASAP7_75t_R
set spare_gate_cell  ICGx1_ASAP7_75t_R
set spare_flops      {core {flop core_clk 2} cfg {flop core_clk 1 cflop cfg_clk 1}}
set spare_gate_kind  {flop icg cflop cicg}

# Every spare gate input and flop D is tied low, by two tie cells a cluster
# with under 20 loads each; the clock gates' enables are tied high by a third
set spare_tie_cell   TIELOx1_ASAP7_75t_L
set spare_ties       2
set spare_tiehi_cell TIEHIx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clusters: name, centre x and y in um, kind
# ----------------------------------------------------------------------------

# Bottom band (y 2.2 to 26.0 um, under the SRAMs): one row at the band's
# middle, a cluster every 20.49 um (core width / 20). West of x = 143 um,
# where the register file and the sheet loop sit, the band has two rows.
# The cfg_clk spares stand among the register file's own cfg_clk flops: in
# the band west of x = 120 um and in the channel at x = 88 to 121 um.
# Channels between the SRAM columns (y 26 to 69 um): one cluster in each
# 17.3 um channel and in the two end channels, two in each 34.7 um channel,
# 15 um below the core's top edge.
set spare_clusters {}
for {set column 0} {$column < 20} {incr column} {
  set x [expr {2.16 + 409.806 * ($column + 0.5) / 20}]
  set kind [expr {$x < 120.0 ? "cfg" : "core"}]
  if {$x < 143.0} {
    lappend spare_clusters [format "b%02d_lo" $column] $x 8.10 $kind
    lappend spare_clusters [format "b%02d_hi" $column] $x 20.10 $kind
  } else {
    lappend spare_clusters [format "b%02d" $column] $x 14.10 $kind
  }
}
foreach {name x kind} {
  u00 10.30  core
  u01 44.95  core
  u02 96.45  cfg
  u03 112.75 core
  u04 164.25 core
  u05 198.85 core
  u06 215.05 core
  u07 249.70 core
  u08 301.25 core
  u09 317.45 core
  u10 369.05 core
  u11 403.70 core
} {
  lappend spare_clusters $name $x 54.0 $kind
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# Largest Manhattan distance (um) from any standard cell to the nearest spare
# of each kind; for cflop and cicg from any register-file cell (u_csr_regs*)
set spare_reach_um        32.0
set spare_reach_cfg_um    40.0
set spare_reach_cfg_cells u_csr_regs*
