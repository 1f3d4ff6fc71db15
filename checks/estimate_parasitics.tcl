# ==============================================================================
# estimate_parasitics.tcl
# Placement estimate of one level's parasitics as SPEF
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
if {$::env(ESTIMATE_LEVEL) eq "dfr_top"} {
    read_lef $::env(LINK_LEF)
}

read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
if {$::env(ESTIMATE_LEVEL) eq "dfr_top"} {
    read_liberty $::env(LINK_LIB_SLOW)
}

read_db $::env(ESTIMATE_DATABASE)

# Wire values of the layout flow
if {[info exists ::env(FLOW_HOME)]} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
} else {
    source /opt/orfs/flow/platforms/ihp-sg13g2/setRC.tcl
}

estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
