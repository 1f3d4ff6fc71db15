# ==============================================================================
# clocks.sdc
# Top core and AXI clocks
# ==============================================================================

create_clock -name clk -period 7.500 -waveform {0.000 3.750} [get_ports clk]

# axi_clk is clk divided by two outside the block, with its rising edges on
# every other clk rising edge. A generated clock can't start at a port, so
# both are created on their ports with aligned edges and timed together.
create_clock -name axi_clk -period 15.000 -waveform {0.000 7.500} [get_ports axi_clk]

set_clock_uncertainty -setup 0.230 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold  0.050 [get_clocks {clk axi_clk}]
