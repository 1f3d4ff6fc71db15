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
# Channel keep-out
# ----------------------------------------------------------------------------
# Where the settings ask for it, logic stays out of the channels beside the
# macros while it is placed: they are too narrow for spare clusters, and
# the west one carries the clock trunk. The blockages go again before the
# stage is saved, so port and clock buffers can use the channels.
set channel_blockages {}
if {[info exists place_channel_halo]} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set spans {}
    set top_y [$core yMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend spans [list [expr {[$box xMin] - [dbu $place_channel_halo]}] \
                                [expr {[$box xMax] + [dbu $place_channel_halo]}]]
            set top_y [expr {max($top_y, [$box yMax] + [dbu $place_channel_halo])}]
        }
    }
    set x [$core xMin]
    foreach span [lsort -integer -index 0 $spans] {
        if {[lindex $span 0] > $x} {
            lappend channel_blockages [odb::dbBlockage_create $block $x [$core yMin] [lindex $span 0] $top_y]
        }
        set x [expr {max($x, [lindex $span 1])}]
    }
    if {$x < [$core xMax]} {
        lappend channel_blockages [odb::dbBlockage_create $block $x [$core yMin] [$core xMax] $top_y]
    }
    puts "channel keep-out: [llength $channel_blockages] blockages"
}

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
foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}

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
