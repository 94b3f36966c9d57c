# ============================================================================
# pnr_hooks.tcl    options of the place-and-route tool alone
# ============================================================================

# Without a bound the tree builder spends skew on data paths
set tool_cts_options [list -max_skew $clock_max_skew]
