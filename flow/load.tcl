# ============================================================================
# flow/load.tcl
# Libraries, settings and the previous stage's database
# ============================================================================

set level  $::env(LEVEL)
set build  $::env(BUILD)
set corner slow
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}

source flow/common.tcl
source flow/$level/settings.tcl

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
if {$level eq "dfr_top"} {
    read_lef $::env(LINK_LEF)
}

# ----------------------------------------------------------------------------
# Timing views, one corner a session
# ----------------------------------------------------------------------------
set corner_key [string toupper $corner]
read_liberty $::env(LIB_$corner_key)
read_liberty $::env(SRAM_LIB_$corner_key)
if {$level eq "dfr_top"} {
    read_liberty $::env(LINK_LIB_$corner_key)
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[info exists previous_stage]} {
    read_db $build/$previous_stage.odb
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    if {[info exists clock_trunk_layers]} {
        set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
    }
}

# ----------------------------------------------------------------------------
# Wire estimates
# ----------------------------------------------------------------------------
if {[info exists ::env(FLOW_HOME)]} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
} else {
    set platform /opt/orfs/flow/platforms/ihp-sg13g2
}
source $platform/setRC.tcl

# A level whose clock trunks route above Metal3 prices clock wires on that
# layer. The platform's clock estimate is a lower layer's, which makes a
# 1 mm trunk stage about 0.2 ns slower than routed, and the port budgets
# from the clock pin would be repaired against that.
if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
}
