# ==============================================================================
# bist.sdc
# Link partition constraints, memory BIST mode
# ==============================================================================

source constraints/dfr_link/clocks.sdc
source constraints/dfr_link/environment.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# BIST runs at speed with scan off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The TAP's MBIST instruction holds bist_run high for the whole test, so the
# SRAMs take their BIST ports and the data path is held in reset.
set_case_analysis 1 [get_ports bist_run]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set port_clock clk
source constraints/dfr_link/interface.sdc
