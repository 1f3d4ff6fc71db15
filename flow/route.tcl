# ============================================================================
# flow/route.tcl
# Global route, repair, antennas and detailed route
# ============================================================================

set previous_stage cts
source flow/load.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
set_dont_use $::env(DONT_USE)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
if {[file exists flow/$level/antennas.tcl]} {
    source flow/$level/antennas.tcl
}

# No -allow_congestion: a route that ends with overflow stops the stage.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/route_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
if {[file exists flow/$level/clock_balance.tcl]} {
    source flow/$level/clock_balance.tcl
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

global_route -start_incremental
repair_design
tighten_ports
repair_timing -setup -setup_margin $setup_margin
read_mode_constraints
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -droute_end_iter $route_iterations -output_drc $build/route_drc.rpt
check_antennas -report_file $build/route_antennas.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay min_max -group_path_count 20 -format end -digits 3 > $build/route_ends.rpt

save_stage routed
