# ============================================================================
# pnr_hooks.tcl    options of the place-and-route tool alone
# ============================================================================

# Without a bound the tree builder spends skew on data paths
set tool_cts_options [list -max_skew $clock_max_skew]

# Hold repair keeps no slack in hand at ends that already meet the margin.
# By default it pads them too, which tripled the hold cells (run hold-01).
set tool_hold_options [list -hold_missed_only]

# Repair of the routed layout on extracted wires. Each round is routed and
# extracted again, and a round that made timing worse is undone.
proc tool_routed_repair {setup_margin hold_margin} {
  global rcx_rules signal_layers
  repair_routed_timing \
    -setup_margin $setup_margin \
    -hold_margin  $hold_margin \
    -extract_args [list -ext_model_file $rcx_rules] \
    -hold_args    [list -hold_missed_only] \
    -route_args   [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
                        -top_routing_layer    [lindex [split $signal_layers -] 1]]
}
