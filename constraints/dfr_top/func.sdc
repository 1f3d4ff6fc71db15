# ==============================================================================
# func.sdc
# Top constraints, functional mode
# ==============================================================================

set core_clock clk
set bus_clock  axi_clk

source constraints/dfr_top/clocks.sdc
source constraints/dfr_top/tap.sdc
source constraints/dfr_top/environment.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional operation: no scan shift, synchronizers and clock gates in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 $test_mode_pin

# Memory BIST is off, so the partitions' SRAMs take their functional ports.
set_case_analysis 0 $bist_run_pin

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

source constraints/dfr_top/interface.sdc
