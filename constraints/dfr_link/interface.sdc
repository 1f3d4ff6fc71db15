# ==============================================================================
# interface.sdc
# Link partition port budgets against the mean clock arrival
# ==============================================================================

# The mode's file sets port_clock (clk, or scan_clk in shift) and the case
# analysis before this file, because at_mean_arrival needs both.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

# ------------------------------------------------------------------------------
# Lanes (south edge)
# ------------------------------------------------------------------------------

# The top counts its lane budget from its clk pin. Against this partition's
# mean arrival a lane bit comes as early as 1.55 ns before it at the fast
# corner, which the lane hold delay must cover, and no later than 1.2 ns
# after it at the slow corner.
set lane_inputs [get_ports {lane0_data[*] lane1_data[*]}]
set_input_delay {*}$outside -max 1.200 $lane_inputs
set_input_delay {*}$outside -min -1.550 $lane_inputs

# ------------------------------------------------------------------------------
# Frame bus, register bus and status (north edge, top slice registers)
# ------------------------------------------------------------------------------

set north_inputs [get_ports {frame_ready cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] link_id[*] scan_in[*]}]
set_input_delay {*}$outside -max 3.000 $north_inputs
set_input_delay {*}$outside -min 0.000 $north_inputs

set north_outputs [get_ports {rst_done frame_data[*] frame_valid frame_event frame_error event_ready link_fault cfg_ack cfg_rdata[*] bist_done bist_fail scan_out[*]}]
set_output_delay {*}$outside -max 4.000 $north_outputs
set_output_delay {*}$outside -min 0.000 $north_outputs

# ------------------------------------------------------------------------------
# Core reset
# ------------------------------------------------------------------------------

# rst_n is asserted asynchronously and released through the partition's own
# synchronizer, so it has no input delay. Its path to the synchronizer (and to
# every register while test_mode bypasses it) is bounded to one core period,
# and the hold check is dropped because the release is resynchronized.
set_max_delay 7.500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
