# ============================================================================
# flow/input_delay.tcl
# Hold delay on clocked inputs, next to their pins
# ============================================================================

# Each input named in the settings gets a chain of delay cells right behind
# its port buffer, as many as its hold slack at the fast corner needs to
# reach the target with the cell's own fast delay. Timing repair afterwards
# only tops up what the estimate missed.
set scene [lindex $timing_modes 0]_fast
estimate_parasitics -placement

set delayed_inputs 0
set delay_cells 0
foreach port [get_ports $hold_delay_inputs] {
    if {[get_property $port direction] ne "input"} {
        continue
    }
    set path [find_timing_paths -from $port -path_delay min -scenes $scene -group_path_count 1]
    if {[llength $path] == 0} {
        puts "input delay: [get_full_name $port] has no hold path"
        continue
    }
    set slack [get_property [lindex $path 0] slack]
    set count [expr {int(ceil(($hold_delay_target - $slack) / $hold_delay_step))}]
    if {$count <= 0} {
        continue
    }

    # The chain goes after the port buffer, so that the port still meets a
    # buffer first, and stands where that buffer stands.
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    set buffer "NULL"
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "NULL"} {
        error "input delay: no buffer behind [get_full_name $port]"
    }
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [[$iterm getNet] getName]
        }
    }
    set box [$buffer getBBox]
    set location [list [microns [$box xMin]] [microns [$box yMin]]]

    set name [string map {[ _ ] _} [get_full_name $port]]
    for {set cell 1} {$cell <= $count} {incr cell} {
        insert_buffer -net $net -buffer_cell $hold_delay_cell -location $location \
            -buffer_name ${name}_hold_$cell -net_name ${name}_hold_$cell
    }
    incr delayed_inputs
    incr delay_cells $count
}

detailed_placement
puts [format "input delay: %d cells on %d inputs" $delay_cells $delayed_inputs]
