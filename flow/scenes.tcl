# ============================================================================
# flow/scenes.tcl
# Timing modes and corners for repair
# ============================================================================

# load.tcl has read the slow views. The fast views are read beside them, and
# every mode's constraints are timed at both corners, so that repair sees
# hold at the fast corner and setup at the slow one in one session.
read_liberty $::env(LIB_FAST)
read_liberty $::env(SRAM_LIB_FAST)
if {$level eq "dfr_top"} {
    read_liberty $::env(LINK_LIB_FAST)
}

set slow_views [list $::env(LIB_SLOW) $::env(SRAM_LIB_SLOW)]
set fast_views [list $::env(LIB_FAST) $::env(SRAM_LIB_FAST)]
if {$level eq "dfr_top"} {
    lappend slow_views $::env(LINK_LIB_SLOW)
    lappend fast_views $::env(LINK_LIB_FAST)
}

foreach mode $timing_modes {
    read_sdc -mode $mode $::env(SDC_[string toupper $mode])
}
foreach mode $timing_modes {
    define_scene ${mode}_slow -mode $mode -liberty $slow_views
    define_scene ${mode}_fast -mode $mode -liberty $fast_views
}
set_mode [lindex $timing_modes 0]
