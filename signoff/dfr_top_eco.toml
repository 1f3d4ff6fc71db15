# ============================================================================
# dfr_top_eco.toml
# Sign-off configuration of the top after ECO 1
# ============================================================================

include  = ["signoff/dfr_top_eco.limits.toml", "signoff/dfr_top_shared.toml"]
design   = "designs/dfr_top_eco.json"
patience = 3

# The reference for equivalence is the patched RTL's synthesis, and the
# layout is the released top's final database changed by the ECO script
[files]
synth = "build/dfr_top_eco/synth.v"
def   = "build/dfr_top_eco/final.def"
gds   = "build/dfr_top_eco/final.gds"

# Memory BIST with a fault planted in one SRAM's simulation model, run on the
# patched copy of the bench
[[extra_bench]]
top      = "dfr_top_tb"
files    = ["build/dfr_top_eco/src/tb/dfr_tx_pkg.sv", "build/dfr_top_eco/src/tb/dfr_sram_fault.sv",
            "build/dfr_top_eco/src/tb/dfr_axi_driver.sv", "build/dfr_top_eco/src/tb/dfr_tap_driver.sv",
            "build/dfr_top_eco/src/tb/dfr_top_tb.sv"]
defines  = ["SRAM_FAULT"]
timescale = "1ns/1ps"
plusargs = ["+test=bist_fault"]

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------

# Every start cell keeps its place. The only cells that may go are the 57
# gates that the netlist patch takes out because the change leaves them
# without a load (make eco-patch lists them in build/dfr_top_eco/patch.txt).
# The fill is not judged. The new clock sinks are new flip-flops on the band
# tree's leaves, and the clock tree is not kept.
[frozen]
start  = "build/dfr_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "gates of the release decision, the pop terms and the blanking select that the ECO 1 netlist patch leaves without a load"
except = [
    "rebuffer3185", "u_aligner._253_", "u_aligner._267_", "u_aligner._268_",
    "u_aligner._269_", "u_aligner._270_", "u_aligner._281_",
    "u_aligner._282_", "u_aligner._283_", "u_aligner._285_",
    "u_aligner._286_", "u_aligner._287_", "u_aligner._288_",
    "u_aligner._289_", "u_aligner._290_", "u_aligner._291_",
    "u_aligner._292_", "u_aligner._293_", "u_aligner._295_",
    "u_aligner._296_", "u_aligner._297_", "u_aligner._298_",
    "u_aligner._300_", "u_aligner._301_", "u_aligner._303_",
    "u_aligner._304_", "u_aligner._306_", "u_aligner._307_",
    "u_aligner._308_", "u_aligner._310_", "u_aligner._320_",
    "u_aligner._353_", "u_aligner._354_", "u_aligner._357_",
    "u_aligner._358_", "u_aligner._359_", "u_aligner._360_",
    "u_aligner._361_", "u_aligner._362_", "u_aligner._363_",
    "u_aligner._364_", "u_aligner._365_", "u_aligner._366_",
    "u_aligner._368_", "u_aligner._369_", "u_aligner._371_",
    "u_aligner._372_", "u_aligner._373_", "u_aligner._454_",
    "u_aligner._455_", "u_aligner._456_", "u_aligner._464_",
    "u_aligner._465_", "u_slice0._0817_", "u_slice1._0816_",
    "u_slice2._0820_", "u_slice3._0714_"
]

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------

# Twice the 133 cells (120 gates, 13 flip-flops) that the netlist patch
# adds, layout repair included (specification, plan section 15.2)
[[goal]]
figure = "cells_added"
max    = 266

[[goal]]
figure = "cells_moved"
max    = 0
