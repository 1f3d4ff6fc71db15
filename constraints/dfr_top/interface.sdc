# ==============================================================================
# interface.sdc
# Top port budgets: functional ports from the clock pin, test ports from the
# mean clock arrival
# ==============================================================================

# The mode's file sets core_clock, bus_clock and the case analysis before
# this file, because at_mean_arrival needs them.
#
# The chip clocks every sender and receiver of the lanes, tx_event, the
# sample bus and the AXI port at the edge of the block's clk and axi_clk
# pins, so their delays are given against the bare clock, and the tree's
# insertion counts inside the budget (specification, section 8.1). The scan
# and TAP ports keep the mean arrival, which the tester's timing follows.
source /opt/signoff/sdc.tcl
set core_pin [list -clock $core_clock]
set bus_pin  [list -clock $bus_clock]
set core [at_mean_arrival $core_clock]
set tap  [at_mean_arrival tck]

# In shift mode the functional ports carry no data on the scan clock, and
# their budgets there count from the mean arrival like the test ports'.
#
# The chip still clocks the sample bus's receivers at the edge of the
# block's clk pin, which comes at least 1.0 ns before the mean arrival at
# every corner (about 1.2 ns at fast, 2.6 ns at slow). Counted from the mean
# arrival, their hold in shift mode is therefore a minimum output delay of
# 1.0 ns, which is no looser than 0 ns from the pin. The sample registers
# hang on the early branch, and 0 ns from the mean arrival would put delay
# cells on the bus that its functional setup from the pin has no room for.
set sample_hold 0.000
if {$core_clock eq "scan_clk"} {
    set core_pin $core
    set bus_pin  [at_mean_arrival $bus_clock]
    set sample_hold 1.000
}

# ------------------------------------------------------------------------------
# Lanes and transmit event (clk)
# ------------------------------------------------------------------------------

set lane_inputs [get_ports {lane*_data[*]}]
set_input_delay {*}$core_pin -max 3.000 $lane_inputs
set_input_delay {*}$core_pin -min 0.000 $lane_inputs

set_input_delay {*}$core_pin -max 3.400 [get_ports tx_event]
set_input_delay {*}$core_pin -min 0.000 [get_ports tx_event]

# ------------------------------------------------------------------------------
# Sample bus (clk)
# ------------------------------------------------------------------------------

set sample_outputs [get_ports {sample_data[*] sample_valid sample_first}]
set_output_delay {*}$core_pin -max 3.800 $sample_outputs
set_output_delay {*}$core_pin -min $sample_hold $sample_outputs

# ------------------------------------------------------------------------------
# AXI4-Lite and interrupt (axi_clk)
# ------------------------------------------------------------------------------

set axi_inputs [get_ports {s_axi_* irq} -filter "direction == input && name != s_axi_aresetn"]
set_input_delay {*}$bus_pin -max 7.500 $axi_inputs
set_input_delay {*}$bus_pin -min 0.000 $axi_inputs

set axi_outputs [get_ports {s_axi_* irq} -filter "direction == output"]
set_output_delay {*}$bus_pin -max 7.500 $axi_outputs
set_output_delay {*}$bus_pin -min 0.000 $axi_outputs

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The chains carry data only in shift, on the 40 ns scan clock. In the other
# modes the outputs still change with the last register of each chain, which
# lies in a partition up to the die's width from the west edge, so they get
# a small outside delay that keeps them timed without binding the layout.
set_input_delay {*}$core -max 3.000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.000 [get_ports {scan_in[*]}]

set_output_delay {*}$core -max 1.000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.000 [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Test access port (tck)
# ------------------------------------------------------------------------------

# trst_n is timed to tck like tms and tdi, because the TAP leaves reset
# without a synchronizer and its recovery to tck must hold.
set tap_inputs [get_ports {tms tdi trst_n}]
set_input_delay {*}$tap -max 10.000 $tap_inputs
set_input_delay {*}$tap -min  0.000 $tap_inputs

set_output_delay {*}$tap -max 10.000 [get_ports tdo]
set_output_delay {*}$tap -min  0.000 [get_ports tdo]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n is asserted asynchronously and released through the core reset
# synchronizer, so it has no input delay. Its path to the synchronizer (and,
# while test mode bypasses it, to every register) is bounded to one core
# period, and the hold check is dropped because the release is resynchronized.
set_max_delay 7.500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# s_axi_aresetn is the AXI reset, asserted asynchronously and released
# through the AXI reset synchronizer, so it is bounded like rst_n, to one
# axi_clk period.
set_max_delay 15.000 -ignore_clock_latency -from [get_ports s_axi_aresetn]
set_false_path -hold -from [get_ports s_axi_aresetn]
