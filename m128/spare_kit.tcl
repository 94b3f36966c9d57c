# ============================================================================
# spare_kit.tcl    spare cells of release 1.6: kit and clusters
# ============================================================================

# Release 1.3's kit, in clusters laid out for release 1.6's 2:1 outline
# (die 244.026 x 120.960 um). Read by flow/spares.tcl after global
# placement, and by base/spares.py for the reach check and the hand-off list.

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

# South band (y 2.2 to 33.7 um, under the SRAMs): two rows of eleven, 21.8
# um apart. Above it, three clusters 28 um apart up each gap between SRAM
# pin edges and in each end gap, and two columns of three in the 52 um
# centre gap. Release 1.3 had 39 clusters for its 53,900 cells; these are
# 40 for 54,100. The cfg_clk spares stand west of x = 150 um: placement
# puts the register file in the centre gap (x 85 to 135 um) and its bus
# interface at the west edge (run m128-01).
set spare_clusters {}
for {set column 0} {$column < 11} {incr column} {
  set x [expr {2.16 + 239.706 * ($column + 0.5) / 11}]
  set kind [expr {$x < 150.0 ? "cfg" : "core"}]
  lappend spare_clusters [format "b%02d_lo" $column] $x 10.00 $kind
  lappend spare_clusters [format "b%02d_hi" $column] $x 26.00 $kind
}
foreach {name x kind} {
  w   14.66  cfg
  c0  53.61  cfg
  m0 109.50  cfg
  m1 134.45  cfg
  c1 190.34  core
  e  229.33  core
} {
  foreach {row y} {0 48.80 1 76.80 2 104.80} {
    lappend spare_clusters [format "u%s_%d" $name $row] $x $y $kind
  }
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# Largest Manhattan distance (um) from any standard cell to the nearest spare
# of each kind; for cflop and cicg from any register-file cell (u_csr_regs*)
set spare_reach_um        32.0
set spare_reach_cfg_um    40.0
set spare_reach_cfg_cells u_csr_regs*
