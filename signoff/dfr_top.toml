# ============================================================================
# dfr_top.toml
# Sign-off configuration of the deframer top
# ============================================================================

include  = ["signoff/dfr_top.limits.toml", "signoff/dfr_top_shared.toml"]
design   = "designs/dfr_top.json"
patience = 3

[files]
synth = "build/dfr_top/synth.v"
def   = "build/dfr_top/final.def"
gds   = "build/dfr_top/final.gds"

# The top's gate-level runs take the partition's final netlist, so that the
# whole design runs as gates. With the partition's RTL, its assertions saw
# the random start state before the top's reset synchronizer had acted.
[[macro]]
name  = "dfr_link"
model = "build/dfr_link/final.v"
lef   = "build/dfr_link/dfr_link.lef"
gds   = "build/dfr_link/final.gds"
lib   = { slow = "build/dfr_link/dfr_link_slow.lib", typical = "build/dfr_link/dfr_link_typ.lib", fast = "build/dfr_link/dfr_link_fast.lib" }

# Memory BIST with a fault planted in one SRAM's simulation model. The fault
# module is bound into the kit's SRAM model, which the main bench may not do.
# The runs whose models are bound into the top's own modules (bist_fail_lag,
# reset_skew) run as an own check, because sign-off's mutants are flattened
# netlists without those modules.
[[extra_bench]]
top      = "dfr_top_tb"
files    = ["tb/dfr_tx_pkg.sv", "tb/dfr_sram_fault.sv", "tb/dfr_axi_driver.sv",
            "tb/dfr_tap_driver.sv", "tb/dfr_top_tb.sv"]
defines  = ["SRAM_FAULT"]
timescale = "1ns/1ps"
plusargs = ["+test=bist_fault"]
