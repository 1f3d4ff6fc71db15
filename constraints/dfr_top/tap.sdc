# ==============================================================================
# tap.sdc
# Test access port clock and its crossings
# ==============================================================================

create_clock -name tck -period 40.000 -waveform {0.000 20.000} [get_ports tck]

set_clock_uncertainty -setup 0.230 [get_clocks tck]
set_clock_uncertainty -hold  0.050 [get_clocks tck]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# tck is asynchronous to the core clock. The BIST status enters the TAP through
# its own two-stage synchronizers, so the crossing is bounded to one core period
# and carries no hold check.
set_max_delay 7.500 -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks tck]
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks tck]

# ------------------------------------------------------------------------------
# Mode bits
# ------------------------------------------------------------------------------

# The TAP's test-mode and MBIST registers set the scan and BIST modes. The
# layout's flat netlist names them u_tap.NAME$<kind>; synthesis, which keeps
# module borders, sees u_tap/NAME* before it maps them.
proc tap_register_output {name} {
    set pin [get_pins -quiet "u_tap.${name}\$*/Q"]
    if {![llength $pin]} {
        set pin [get_pins "u_tap/${name}*/Q"]
    }
    return $pin
}
set test_mode_pin [tap_register_output test_mode]
set bist_run_pin  [tap_register_output bist_run]
