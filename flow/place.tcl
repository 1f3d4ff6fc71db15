# ============================================================================
# flow/place.tcl
# Placement, scan stitching and design repair
# ============================================================================

set previous_stage pdn
source flow/load.tcl

read_sdc $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE)

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
# A quick placement by wire length alone gives the locations that the scan
# chains are stitched by.
global_placement -density $place_density -skip_routability

source flow/stitch.tcl

# ----------------------------------------------------------------------------
# Placement with the chains
# ----------------------------------------------------------------------------
global_placement -density $place_density -skip_initial_place {*}$place_options

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -case_ports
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

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------
# A trial global route tells the overflow ahead of the clock tree. Its
# routes are not kept with the stage. The layer adjustments are set here
# only, because the placer would read them as congestion.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -allow_congestion -congestion_report_file $build/place_congestion.rpt

save_stage placed
write_verilog $build/placed.v
