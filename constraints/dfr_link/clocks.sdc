# ==============================================================================
# clocks.sdc
# Link partition core clock
# ==============================================================================

create_clock -name clk -period 7.500 -waveform {0.000 3.750} [get_ports clk]

set_clock_uncertainty -setup 0.230 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
