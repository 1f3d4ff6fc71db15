# ============================================================================
# dfr_top_eco2.toml
# Sign-off configuration of the top with the partition of ECO 2
# ============================================================================

include  = ["signoff/dfr_top_eco2.limits.toml", "signoff/dfr_top_shared.toml"]
design   = "designs/dfr_top_eco2.json"
patience = 3

# The top's own layout and netlist are release 2.0's. Only the merged GDS
# changes, with the partition's cells inside it.
[files]
synth = "build/dfr_top/synth.v"
def   = "build/dfr_top_eco2/final.def"
gds   = "build/dfr_top_eco2/final.gds"

# The partition after ECO 2, its final netlist for the gate-level runs as in
# release 2.0, and its own sign-off run for the levels check
[[macro]]
name   = "dfr_link"
model  = "build/dfr_link_eco2/final.v"
lef    = "build/dfr_link_eco2/dfr_link.lef"
gds    = "build/dfr_link_eco2/final.gds"
lib    = { slow = "build/dfr_link_eco2/dfr_link_slow.lib", typical = "build/dfr_link_eco2/dfr_link_typ.lib", fast = "build/dfr_link_eco2/dfr_link_fast.lib" }
report = "build/signoff/dfr_link_eco2/report.json"

# Memory BIST with a fault planted in one SRAM's simulation model, run on the
# patched copy of the bench
[[extra_bench]]
top       = "dfr_top_tb"
files     = ["build/eco2/src/tb/dfr_tx_pkg.sv", "build/eco2/src/tb/dfr_sram_fault.sv",
             "build/eco2/src/tb/dfr_axi_driver.sv", "build/eco2/src/tb/dfr_tap_driver.sv",
             "build/eco2/src/tb/dfr_top_tb.sv"]
defines   = ["SRAM_FAULT"]
timescale = "1ns/1ps"
plusargs  = ["+test=bist_fault"]

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------

# Nothing of the top's own layout changes
[frozen]
start  = "build/dfr_top/final.def"
keep   = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
reason = "ECO 2 changes only the partition; the top is signed off again with the changed partition inside it"
