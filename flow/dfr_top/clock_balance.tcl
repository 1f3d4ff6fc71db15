# ============================================================================
# flow/dfr_top/clock_balance.tcl
# AXI delay line against global-route wires
# ============================================================================

# The delay line was sized on placement estimates, which price the core
# trunk far slower than its routes (on the first routed top the AXI
# registers came 0.7 ns after the core registers). Here cells are taken out
# or added, one a round, until the two clocks' mean arrivals at the slow
# corner agree within half a cell, on global-route wires.
set block [ord::get_db_block]
set scene [lindex $timing_modes 0]_slow
set axi_port [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set axi_point [list [expr {$trunk_x + $axi_offset}] [microns [$axi_port yCenter]]]

proc clock_gap {} {
    global scene
    estimate_parasitics -global_routing
    return [expr {[mean_clock_arrival clk $scene] - [mean_clock_arrival axi_clk $scene]}]
}

# The resizer will not take a cell off a clock net, so the cell's loads go
# back to its input net by hand. The tree's cells are dont_touch, which is
# lifted for the move alone.
proc remove_delay_cell {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {$load ne $inst} {
            set held [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $input
            $load setDoNotTouch $held
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc delay_cells {} {
    global axi_delay_cell
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $axi_delay_cell && [string match axi_clk_delay_* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

set gap [clock_gap]
set step_delay [expr {abs($gap)}]
set rounds 0
while {abs($gap) > $step_delay / 2 && $rounds < $axi_delay_limit} {
    set delays [delay_cells]
    if {$gap < 0 && [llength $delays] == 0} {
        break
    }
    global_route -start_incremental
    if {$gap < 0} {
        remove_delay_cell [lindex $delays end]
    } else {
        set cell [insert_buffer -net axi_clk -buffer_cell $axi_delay_cell -location $axi_point \
            -buffer_name axi_clk_delay_late -net_name axi_clk_delay_late]
        set_dont_touch $cell
    }
    detailed_placement
    global_route -end_incremental
    set next_gap [clock_gap]
    set step_delay [expr {abs($gap - $next_gap)}]
    set gap $next_gap
    incr rounds
}
puts [format "axi_clk delay line on global routes: %d cells, %.3f ns from the core clock's mean arrival" \
    [llength [delay_cells]] $gap]
