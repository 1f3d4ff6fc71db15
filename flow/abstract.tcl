# ============================================================================
# flow/abstract.tcl
# Partition LEF and timing view of one corner
# ============================================================================

set previous_stage final
source flow/load.tcl

# ----------------------------------------------------------------------------
# Constraints for the view
# ----------------------------------------------------------------------------
# No driving cell on the ports, because the model would count it into every
# arc. scan_en and bist_run are freed so that the view holds the scan and BIST
# arcs beside the functional ones, for every mode of the top. test_mode stays
# at 0: with it free, the reset bypass would put the whole reset tree into
# the rst_n arc (a setup time of 5 ns), which no mode of the top times.
set ::port_drivers 0
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports {scan_en bist_run}]

# ----------------------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------------------
# The view carries the partition's own clock tree, so the top's tree is
# balanced against the latency of the routed partition.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/abstract_$corner.spef
read_spef $build/abstract_$corner.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set corner_key [string toupper $corner]
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(LINK_LIB_$corner_key)

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(LINK_LEF)
}
