# ==============================================================================
# shift.sdc
# Top constraints, scan shift mode
# ==============================================================================

set core_clock scan_clk
set bus_clock  scan_clk

# ------------------------------------------------------------------------------
# Scan clock
# ------------------------------------------------------------------------------

# The chip's test clock multiplexer drives the shift clock into both clock
# ports.
create_clock -name scan_clk -period 40.000 -waveform {0.000 20.000} [get_ports {clk axi_clk}]

set_clock_uncertainty -setup 0.230 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

source constraints/dfr_top/tap.sdc
source constraints/dfr_top/environment.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift: every scan flip-flop takes its scan input, resets come straight from
# the pins and clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 $test_mode_pin

# The TAP holds SCAN_MODE during the test, so MBIST is not the current
# instruction and the BIST bit is low.
set_case_analysis 0 $bist_run_pin

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

source constraints/dfr_top/interface.sdc
