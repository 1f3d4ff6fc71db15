# ==============================================================================
# bist.sdc
# Top constraints, memory BIST mode
# ==============================================================================

set core_clock clk
set bus_clock  axi_clk

source constraints/dfr_top/clocks.sdc
source constraints/dfr_top/tap.sdc
source constraints/dfr_top/environment.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# BIST runs at speed with scan off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 $test_mode_pin

# The MBIST instruction holds the TAP's BIST bit high for the whole test, so
# the partitions run their engines and the frame FIFOs and aligner are held
# in reset.
set_case_analysis 1 $bist_run_pin

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

source constraints/dfr_top/interface.sdc
