# ============================================================================
# flow/handoff.tcl
# Hand-off views of one level at one corner
# ============================================================================

set previous_stage final
source flow/load.tcl

set handoff $::env(HANDOFF)
file mkdir $handoff

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The views carry no driving cell on the ports, because a timing model would
# count it into every arc.
set ::clock_tree_built 1
set ::port_drivers 0
set views [list $::env(LIB_[string toupper $corner]) $::env(SRAM_LIB_[string toupper $corner])]
if {$level eq "dfr_top"} {
    lappend views $::env(LINK_LIB_[string toupper $corner])
}
foreach mode $timing_modes {
    read_sdc -mode $mode $::env(SDC_[string toupper $mode])
    define_scene $mode -mode $mode -liberty $views
}
set_mode [lindex $timing_modes 0]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The extraction rules hold one nominal model. The slow and fast files scale
# its capacitance by the factors that sign-off uses for max and min RC.
# HANDOFF_EXTRACTION names a script that extracts as sign-off does instead,
# which make handoff gives the top.
if {[info exists ::env(HANDOFF_EXTRACTION)]} {
    set spef_stem $handoff/$level
    source $::env(HANDOFF_EXTRACTION)
} else {
    array set spef_scale {slow 1.12 typ 1.00 fast 0.88}
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $handoff/${level}_nominal.spef
    exec python3 flow/spef_scale.py --factor $spef_scale($corner) \
        $handoff/${level}_nominal.spef $handoff/${level}_$corner.spef
    file delete $handoff/${level}_nominal.spef
    read_spef $handoff/${level}_$corner.spef
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The partition hands off the views that the top was built with. The top's
# own view is written here, from its functional mode with scan_en free, so
# that it holds the shift arcs too.
if {$level eq "dfr_top"} {
    unset_case_analysis [get_ports scan_en]
    write_timing_model -scene [lindex $timing_modes 0] -library_name ${level}_$corner \
        -cell_name $level $handoff/${level}_$corner.lib
}

if {$corner eq "slow"} {
    if {$level eq "dfr_top"} {
        write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
    }
    write_verilog $handoff/$level.v
    foreach mode $timing_modes {
        write_sdc -mode $mode $handoff/${level}_$mode.sdc
    }
}
