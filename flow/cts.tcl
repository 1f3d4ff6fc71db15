# ============================================================================
# flow/cts.tcl
# Clock tree and timing repair behind it
# ============================================================================

set previous_stage spares
source flow/load.tcl
source flow/scenes.tcl
set_dont_use $::env(DONT_USE)

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port that switches meets a buffer before any logic, so that the
# level's timing does not hang on the wire outside it. Ports that the
# settings name keep their nets as they are.
set kept_nets {}
if {[llength $unbuffered_ports] > 0} {
    set kept_nets [get_nets -of_objects [get_ports $unbuffered_ports]]
    set_dont_touch $kept_nets
}
buffer_ports -inputs -outputs
if {[llength $kept_nets] > 0} {
    unset_dont_touch $kept_nets
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement
source flow/$level/clock_tree.tcl

# Port budgets count from the mean arrival at the registers, which only the
# built tree gives, so every mode's constraints are read again.
set ::clock_tree_built 1
foreach mode $timing_modes {
    read_sdc -mode $mode $::env(SDC_[string toupper $mode])
}
set_mode [lindex $timing_modes 0]

# ----------------------------------------------------------------------------
# Input hold delay
# ----------------------------------------------------------------------------
source flow/input_delay.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
tighten_ports
repair_timing -setup -setup_margin $setup_margin
read_mode_constraints
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_clock_latency
report_checks -path_delay min_max -group_path_count 20 -format end -digits 3 > $build/cts_ends.rpt
foreach mode $timing_modes {
    foreach corner {slow fast} {
        report_checks -scenes ${mode}_$corner -path_delay min_max -fields {fanout slew} \
            -digits 3 >> $build/cts_paths.rpt
    }
}

save_stage cts
