# ==============================================================================
# flat_timing.tcl
# Flat timing of the top with its four partitions
# ==============================================================================

set results  [open $::env(FLAT_RESULTS) w]
set sram     RM_IHPSG13_2P_256x32_c2_bm_bist
set clock    clk

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# The partition's abstract is not read, so each instance links to the
# partition netlist.
read_liberty $::env(FLAT_CELL_LIB)
read_liberty $::env(FLAT_SRAM_LIB)
read_verilog $::env(FLAT_LINK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design dfr_top

read_spef $::env(FLAT_TOP_SPEF)
foreach instance {u_link0 u_link1 u_link2 u_link3} {
    read_spef -path $instance $::env(FLAT_LINK_SPEF)
}

set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
read_sdc $::env(FLAT_SDC)

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------
with_output_to_variable text {report_parasitic_annotation}
foreach line [split $text \n] {
    if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
        puts $results "unannotated $count"
    }
    if {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
        puts $results "partial $count"
    }
}

# ------------------------------------------------------------------------------
# Worst slack by path group
# ------------------------------------------------------------------------------
set groups {}
foreach clock_object [all_clocks] {
    lappend groups [get_name $clock_object]
}
foreach group [concat [lsort $groups] asynchronous {{path delay}}] {
    foreach {side delay} {setup max hold min} {
        set ends [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
        foreach end $ends {
            set endpoint [get_full_name [get_property $end endpoint]]
            puts $results [list $side $group [get_property $end slack] $endpoint]
        }
    }
}

# ------------------------------------------------------------------------------
# Clock arrival
# ------------------------------------------------------------------------------
# Returns the number of pins with a clock arrival, then the earliest and the
# latest arrival, each with its pin.
proc arrival_range {pins} {
    set count 0
    set earliest {}
    set latest {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            continue
        }
        incr count
        set entry [list $arrival [get_full_name $pin]]
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest $entry
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest $entry
        }
    }
    return [list $count {*}$earliest {*}$latest]
}

# Before the clock tree the clocks are ideal and there is nothing to measure.
if {!$::clock_tree_built} {
    puts $results "clock ideal"
} else {
    # The SRAMs count for insertion only, as the tree's sinks are the registers
    set register_pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] ne $sram} {
            lappend register_pins $pin
        }
    }
    set sram_pins {}
    foreach cell [get_cells -hierarchical -filter "ref_name == $sram"] {
        foreach name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
            lappend sram_pins [get_pins [get_full_name $cell]/$name]
        }
    }
    puts $results [list pins [llength $register_pins] [llength $sram_pins]]

    # Insertion with the derates of the constraints
    puts $results [list insertion {*}[arrival_range [concat $register_pins $sram_pins]]]

    # Skew over the registers, without derate, and the SRAMs' arrivals beside it
    unset_timing_derate
    puts $results [list skew {*}[arrival_range $register_pins]]
    puts $results [list srams {*}[arrival_range $sram_pins]]
}

close $results
