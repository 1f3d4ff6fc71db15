# ============================================================================
# flow/place.tcl
# Placement, scan stitching and design repair
# ============================================================================

set previous_stage pdn
source flow/load.tcl

read_sdc $::env(SDC_FUNC)

# Outputs whose budget counts from the clock pin take, until the tree is
# built, the tree's expected insertion as extra outside delay, so that
# placement and its repair see them as critical.
if {[info exists place_output_delays]} {
    foreach {pattern clock delay} $place_output_delays {
        set_output_delay -clock $clock -max $delay [get_ports $pattern]
    }
}
set_dont_use $::env(DONT_USE)

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
# A quick placement by wire length alone gives the locations that the scan
# chains are stitched by.
global_placement -density $place_density

source flow/stitch.tcl

# ----------------------------------------------------------------------------
# Placement with the chains
# ----------------------------------------------------------------------------
global_placement -density $place_density -skip_initial_place {*}$place_options

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# The func constraints hold the mode ports constant, and a port under case
# analysis keeps all its loads in repair. They are freed for the repair so
# that scan_en gets a buffer tree, and held again for timing.
estimate_parasitics -placement
unset_case_analysis [get_ports $mode_ports]
repair_design
set_case_analysis 0 [get_ports $mode_ports]
repair_timing -setup
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $build/place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
    > $build/place_paths.rpt

save_stage placed
write_verilog $build/placed.v

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------
# A trial global route, after the stage is saved, tells the overflow ahead of
# the clock tree. The layer adjustments are set here only, because the placer
# would read them as congestion.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -allow_congestion -congestion_report_file $build/place_congestion.rpt
