# ==============================================================================
# flat_timing.tcl
# Flat timing of the top with its four partitions
# ==============================================================================

set results [open $::env(FLAT_RESULTS) w]
set sram    RM_IHPSG13_2P_256x32_c2_bm_bist
set clock   clk

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] flat_design.tcl]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
read_sdc $::env(FLAT_SDC)

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------
write_annotation $results

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------
# The port sets of the interface constraints
set port_groups [list \
    lanes       [get_ports {lane*_data[*]}] \
    tx_event    [get_ports tx_event] \
    sample      [get_ports {sample_data[*] sample_valid sample_first}] \
    axi_inputs  [get_ports {s_axi_* irq} -filter "direction == input"] \
    axi_outputs [get_ports {s_axi_* irq} -filter "direction == output"] \
    scan_in     [get_ports {scan_in[*]}] \
    scan_out    [get_ports {scan_out[*]}] \
    tap_inputs  [get_ports {tms tdi trst_n}] \
    tdo         [get_ports tdo]]

foreach {group ports} $port_groups {
    if {![llength $ports]} {
        error "port group $group has no ports"
    }
    set direction [get_property [lindex $ports 0] direction]
    foreach {side delay} {setup max hold min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
        } else {
            set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
        }

        # Worst over the path groups, as an input with a reset pin behind it
        # also has a recovery or removal check
        set worst {}
        foreach path $ends {
            if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
        if {$worst eq ""} {
            puts $results [list port $group $side none]
            continue
        }

        # Clock latencies of the worst path, launch then capture, read from its
        # report, which goes into the log
        set slack      [get_property $worst slack]
        set startpoint [get_property $worst startpoint]
        set endpoint   [get_property $worst endpoint]
        set from       $startpoint
        if {![get_property $startpoint is_port]} {
            set from [$startpoint instance]
        }
        with_output_to_variable report {
            report_checks -from $from -to $endpoint -path_delay $delay -format full -digits 6
        }
        set latencies [regexp -all -inline -line \
            {^\s*(-?[0-9.]+)\s+\S+\s+clock network delay} $report]
        if {[llength $latencies] != 4
            || ![regexp -line {^\s*(-?[0-9.]+)\s+slack} $report -> reported]
            || abs($reported - $slack) > 1e-4} {
            error "port group $group: the report of its worst $side path does not match:\n$report"
        }
        puts $report
        puts $results [list port $group $side $slack \
            [lindex $latencies 1] [lindex $latencies 3] \
            [get_full_name $startpoint] [get_full_name $endpoint]]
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
            puts $results [list $side $group [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
        }
    }
}

# Register to register alone, so that a port path can't hide the core's own
# figure
set launch_pins  [all_registers -clock_pins]
set capture_pins [all_registers -data_pins]
foreach group [concat [lsort $groups] asynchronous] {
    foreach {side delay} {setup max hold min} {
        set ends [find_timing_paths -path_group [list $group] -from $launch_pins \
            -to $capture_pins -path_delay $delay -group_path_count 1]
        foreach end $ends {
            puts $results [list internal $side $group [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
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
    if {!$count} {
        return [list 0 0 none 0 none]
    }
    return [list $count {*}$earliest {*}$latest]
}

# Before the clock tree the clocks are ideal and there is nothing to measure.
if {!$::clock_tree_built} {
    puts $results "clock ideal"
    close $results
    exit
}

# Register and SRAM clock pins of clk, through the partitions' netlists
set register_pins {}
set register_of {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] ne $sram} {
        lappend register_pins $pin
        dict set register_of [get_full_name [$pin instance]] $pin
    }
}
set sram_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name == $sram"] {
    foreach name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
        lappend sram_pins [get_pins [get_full_name $cell]/$name]
    }
}
set partition_pins [lsearch -all -inline -glob [lmap pin $register_pins {get_full_name $pin}] u_link*]
puts $results [list pins [llength $register_pins] [llength $sram_pins] [llength $partition_pins]]

# Registers that no clock of the mode reaches, the first few by name
set clocked {}
foreach clock_object [all_clocks] {
    foreach pin [all_registers -clock $clock_object -edge_triggered -clock_pins] {
        dict set clocked [get_full_name $pin] 1
    }
}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![dict exists $clocked [get_full_name $pin]]} {
        lappend unclocked [get_full_name $pin]
    }
}
puts $results [list unclocked [llength $unclocked] [lrange [lsort $unclocked] 0 4]]

# Registers that launch the sample bus, wherever the tree feeds them
set sample_ports [get_ports {sample_data[*] sample_valid sample_first}]
set ends [find_timing_paths -to $sample_ports -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
set sample_pins {}
set foreign {}
foreach end $ends {
    set instance [get_full_name [[get_property $end startpoint] instance]]
    if {[dict exists $register_of $instance]} {
        dict set sample_pins $instance [dict get $register_of $instance]
    } else {
        lappend foreign $instance
    }
}
puts $results [list sample_launch [llength $ends] [llength [lsort -unique $foreign]] \
    [lrange [lsort -unique $foreign] 0 4]]

# Insertion with the derates of the constraints
puts $results [list insertion {*}[arrival_range [concat $register_pins $sram_pins]]]

# Skew without derate, then each kind of pin apart
unset_timing_derate
puts $results [list skew {*}[arrival_range [concat $register_pins $sram_pins]]]
puts $results [list registers {*}[arrival_range $register_pins]]
puts $results [list srams {*}[arrival_range $sram_pins]]
puts $results [list sample_registers {*}[arrival_range [dict values $sample_pins]]]

close $results
