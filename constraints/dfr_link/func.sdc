# ==============================================================================
# func.sdc
# Link partition constraints, functional mode
# ==============================================================================

source constraints/dfr_link/clocks.sdc
source constraints/dfr_link/environment.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional operation: no scan shift, synchronizers and clock gates in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Memory BIST is off, so the SRAMs take their functional ports.
set_case_analysis 0 [get_ports bist_run]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set port_clock clk
source constraints/dfr_link/interface.sdc
