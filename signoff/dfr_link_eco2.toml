# ============================================================================
# dfr_link_eco2.toml
# Sign-off configuration of the partition after ECO 2
# ============================================================================

include = ["signoff/dfr_link_eco2.limits.toml", "signoff/dfr_link_shared.toml"]
design  = "designs/dfr_link_eco2.json"

# The reference for equivalence is the patched RTL's synthesis, and the
# layout is release 2.0's final partition changed by flow/eco2.tcl
[files]
synth = "build/dfr_link_eco2/synth.v"
def   = "build/dfr_link_eco2/final.def"
gds   = "build/dfr_link_eco2/final.gds"

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------

# A metal-only change: every cell, fill included, keeps its master and place,
# and the pins, the clock tree and the grid's TopMetal1 stay as they are.
# Only spare cells change their connections.
[frozen]
start  = "build/dfr_link/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopMetal1"]
reason = "ECO 2 is made with release 2.0's spare cells and wiring alone, so that only the masks from Metal1 to Metal5 and their vias change"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------

# The 29 nets whose pins ECO 2 changes (11 signal nets tapped or cut, the
# 8 tie nets of the used spares and 10 new nets), and at most one routed
# neighbour at each of the 11 used spares, which the router may shift aside
# to reach the spare's pins (specification, plan section 17.5)
[[goal]]
figure = "nets_rerouted"
max    = 40
