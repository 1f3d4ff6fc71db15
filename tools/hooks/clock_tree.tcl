# ============================================================================
# tools/hooks/clock_tree.tcl
# laypnr tree options: skew bound
# ============================================================================

# laypnr's tree builder spends skew on data paths unless -max_skew bounds
# it, and then counts a reserve for routing into that bound (CTS-0911).
lappend clock_tree_options -max_skew $clock_max_skew
