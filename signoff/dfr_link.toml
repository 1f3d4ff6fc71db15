# ============================================================================
# dfr_link.toml
# Sign-off configuration of the link partition
# ============================================================================

include = ["signoff/dfr_link.limits.toml", "signoff/dfr_link_shared.toml"]
design  = "designs/dfr_link.json"

[files]
synth = "build/dfr_link/synth.v"
def   = "build/dfr_link/final.def"
gds   = "build/dfr_link/final.gds"
