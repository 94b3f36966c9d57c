# ============================================================================
# synth.tcl    gatesyn script, RTL to mapped netlist
# ============================================================================

set top    $env(SYNTH_TOP)
set output $env(SYNTH_OUT)
set vts    $env(SYNTH_VT)
file mkdir $output/reports

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first file sets the units (ps, fF), so the SRAM view (ns, pF) comes last
read_liberty {*}$env(SYNTH_LIBS)
read_lef {*}$env(SYNTH_LEFS)
flow_source $env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

array set vt_suffix {LVT L RVT R SLVT SL}
set first_vt $vt_suffix([lindex $vts 0])

# Fractional drive strengths are barred as in the platform, for pin access
set barred {*x1p*_ASAP7* *xp*_ASAP7*}

# Layout swaps every flop for its SDFH scan twin, so only the DFFHQN family
# of the first Vt may be used. Latches and asynchronous flops are barred.
lappend barred DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF*
foreach vt [lrange $vts 1 end] {
    lappend barred DFFHQN*_ASAP7_75t_$vt_suffix($vt)
}
lappend barred {*}$env(SYNTH_EXTRA_DONT_USE)
set_dont_use $barred

# Leaky twins cost more, so that SLVT stays well under its share. The late
# derate adds to the constraints' own, as room for placement and the tree
# (SYNTH_FIGURES: leak_price 0.1 derate 0.05 unless given).
set_layout_estimate -figures $env(SYNTH_FIGURES)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set read_options [list -top $top -ignore_assertions]
foreach folder $env(RTL_INCLUDES) { lappend read_options -include $folder }
read_rtl {*}$read_options {*}$env(RTL_FILES)

# Modules stay apart so that every cell carries its instance path
set_keep_hierarchy -all -across

# ----------------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------------

# The RTL replicates reset and ready registers on purpose, and equivalence
# pairs registers by name and value, so nothing is merged or inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# Keep every instantiated clock gate, also one whose enable is constant
link_design
set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[dict exists $registers [get_full_name $cell]]} continue
    if {[string match ICG* [get_property $cell ref_name]]} { lappend gates $cell }
}
set_dont_touch $gates

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir $env(SIGNOFF_DIR) $env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival. Synthesis counts
# them from the clock port unless the clocks have a latency, so one is given.
# Its value cancels out, and the tree behind clock gates is still estimated.
set_clock_latency 300 [all_clocks]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort $env(SYNTH_EFFORT) -stages $output/stages

report_results                  > $output/reports/results.rpt
report_estimate -path_count 4   > $output/reports/estimate.rpt
report_checks -path_count 20    > $output/reports/paths.rpt
report_cell_usage -flat         > $output/reports/cell_usage.rpt
report_self_check               > $output/reports/self_check.rpt

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

proc add {name key value} {
    upvar $name table
    if {![info exists table($key)]} { set table($key) 0 }
    set table($key) [expr {$table($key) + $value}]
}

set cell_count 0
set total_area 0.0
set unscanned {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    set area   [get_property $cell area]
    incr cell_count
    set total_area [expr {$total_area + $area}]

    if {[string match DFF* $master]} {
        set kind flop
        if {![string match DFFHQN*_ASAP7_75t_$first_vt $master]} { lappend unscanned $master }
    } elseif {[string match ICG* $master]} {
        set kind clock_gate
    } elseif {[get_property $cell is_macro]} {
        set kind macro
    } elseif {[regexp {^(DHL|DLL|SDF)} $master]} {
        set kind sequential
    } else {
        set kind logic
    }
    add count_of $kind 1
    add area_of $kind $area

    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
        set vt [dict get {L LVT R RVT SL SLVT} $suffix]
    } else {
        set vt macro
    }
    add vt_count $vt 1
    add vt_area $vt $area

    set block [lindex [split [get_full_name $cell] /] 0]
    if {$block eq [get_full_name $cell]} { set block (top) }
    add block_count $block 1
    add block_area $block $area
}

set report [open $output/reports/summary.rpt w]
puts $report "Synthesis summary of $top\n"
puts $report [format "%-24s %10s %14s" Kind Instances "Area (um2)"]
foreach kind {flop clock_gate macro sequential logic} {
    if {![info exists count_of($kind)]} continue
    puts $report [format "%-24s %10d %14.1f" $kind $count_of($kind) $area_of($kind)]
}
puts $report [format "%-24s %10d %14.1f\n" total $cell_count $total_area]

puts $report [format "%-24s %10s %8s %14s" Vt Instances Share "Area (um2)"]
foreach vt {LVT RVT SLVT macro} {
    if {![info exists vt_count($vt)]} continue
    puts $report [format "%-24s %10d %7.1f%% %14.1f" $vt $vt_count($vt) \
        [expr {100.0 * $vt_count($vt) / $cell_count}] $vt_area($vt)]
}
puts $report ""

puts $report [format "%-40s %10s %14s" "Top-level instance" Instances "Area (um2)"]
foreach block [lsort -dictionary [array names block_count]] {
    puts $report [format "%-40s %10d %14.1f" $block $block_count($block) $block_area($block)]
}
close $report

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set limit $env(SYNTH_SLVT_MAX_PCT)
set failures {}
if {[llength $unscanned]} {
    lappend failures "[llength $unscanned] flops without a scan twin of the first Vt, such as [lindex $unscanned 0]"
}
if {[info exists count_of(sequential)]} {
    lappend failures "$count_of(sequential) latches or other sequential cells"
}
if {[info exists vt_count(SLVT)]} {
    set slvt_share [expr {100.0 * $vt_count(SLVT) / $cell_count}]
    if {$slvt_share > $limit} {
        lappend failures [format "SLVT is %.1f%% of the instances, over %s%%" $slvt_share $limit]
    }
}
if {[llength $failures]} {
    foreach failure $failures { puts stderr "synth check: $failure" }
    exit 1
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

write_register_record -flat $output/registers.tsv
write_netlist -flat -paths $output/$top.v
