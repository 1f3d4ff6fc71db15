# ==============================================================================
# shift.sdc
# Link partition constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Scan clock
# ------------------------------------------------------------------------------

# The chip's test clock multiplexer drives the shift clock into the clk port.
create_clock -name scan_clk -period 40.000 -waveform {0.000 20.000} [get_ports clk]

set_clock_uncertainty -setup 0.230 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source constraints/dfr_link/environment.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift: every scan flip-flop takes its scan input, resets come straight from
# rst_n and clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The TAP holds SCAN_MODE during the test, so MBIST is not the current
# instruction and bist_run is low.
set_case_analysis 0 [get_ports bist_run]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set port_clock scan_clk
source constraints/dfr_link/interface.sdc
