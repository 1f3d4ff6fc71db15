# ============================================================================
# dfr_link.toml
# Sign-off configuration of the link partition
# ============================================================================

include = "signoff/dfr_link.limits.toml"
design  = "designs/dfr_link.json"

[files]
synth = "build/dfr_link/synth.v"
def   = "build/dfr_link/final.def"
gds   = "build/dfr_link/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dfr_link/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dfr_link/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/dfr_link/bist.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after the floorplan; the RTL ties scan_out low"
