# ==============================================================================
# views.tcl
# Flat port timing for the top's timing model check
# ==============================================================================

set results [open $::env(VIEWS_RESULTS) w]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] flat_design.tcl]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The mode's constraints give the functional ports' delays from the edge at
# the clock pin, as the model's arcs count. The model holds no clock
# uncertainty.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------
write_annotation $results

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------
# The port sets of the interface constraints, with irq apart. s_axi_aresetn
# is bounded like rst_n, by a maximum delay without a clock, and is left out.
set groups [list \
    lanes       [get_ports {lane*_data[*]}] \
    tx_event    [get_ports tx_event] \
    sample      [get_ports {sample_data[*] sample_valid sample_first}] \
    axi_inputs  [get_ports s_axi_* -filter "direction == input && name != s_axi_aresetn"] \
    axi_outputs [get_ports s_axi_* -filter "direction == output"] \
    irq         [get_ports irq]]
set clocks {clk axi_clk}

# Total capacitance of a port's net, the larger of rise and fall
proc net_capacitance {port} {
    with_output_to_variable text {report_net -digits 6 [get_nets [get_full_name $port]]}
    if {![regexp -line {^\s*Total capacitance:\s*(\S+)\s*$} $text -> range]} {
        error "no total capacitance for [get_full_name $port]:\n$text"
    }
    set values [split $range -]
    foreach value $values {
        if {![string is double -strict $value]} {
            error "unread total capacitance of [get_full_name $port]: $range"
        }
    }
    return [tcl::mathfunc::max {*}$values]
}

# Slews at the clock ports, where the model's arcs are read
foreach clock $clocks {
    set port [get_ports $clock]
    puts $results [list clock $clock [get_property $port slew_max_rise] \
        [get_property $port slew_max_fall]]
}

# Each port with its slews and its net's capacitance
foreach {group ports} $groups {
    if {![llength $ports]} {
        error "port group $group has no ports"
    }
    foreach port $ports {
        puts $results [list port $group [get_full_name $port] [get_property $port direction] \
            [get_property $port slew_max_rise] [get_property $port slew_max_fall] \
            [net_capacitance $port]]
    }
}

# ------------------------------------------------------------------------------
# Worst path of each port, side and clock
# ------------------------------------------------------------------------------
# Each path is reported again between its own start and end, with its clock
# path expanded, and the parts that the check needs are read from that
# report: the edges, the port's input delay, the delay of the constraints'
# driver at the data port and at the clock port, arrival, required time,
# reconvergence pessimism and slack.
proc path_parts {end delay clock} {
    set startpoint [get_property $end startpoint]
    set endpoint   [get_property $end endpoint]
    set from $startpoint
    if {![get_property $startpoint is_port]} {
        set from [get_clocks $clock]
    }
    with_output_to_variable report {
        report_checks -from $from -to $endpoint -path_delay $delay \
            -format full_clock_expanded -digits 6
    }
    set number  {(-?[0-9]+\.[0-9]{6})}
    set columns "^\\s*$number\\s+$number\\s+"
    set edge    {[\^v]\s+}
    set edges     [regexp -all -inline -line "${columns}clock \\S+ \\((?:rise|fall) edge" $report]
    set latencies [regexp -all -inline -line "${columns}clock network delay" $report]
    set inputs    [regexp -all -inline -line "${columns}${edge}input external delay" $report]
    set drivers   [regexp -all -inline -line "${columns}${edge}(\\S+) \\(in\\)\\s*$" $report]
    set pessimism [regexp -all -inline -line "${columns}clock reconvergence pessimism" $report]
    set others    [regexp -all -inline -line "${columns}clock uncertainty" $report]
    foreach {line value time} $others {
        if {$value != 0} {
            error "clock uncertainty left in a path:\n$report"
        }
    }

    # Driver delays, one at the clock port and, for an input, one at the
    # data port
    set clock_driver {}
    set data_driver 0.0
    set data_drivers 0
    foreach {line value time port} $drivers {
        if {$port eq $clock} {
            lappend clock_driver $value
        } elseif {$port eq [get_full_name $startpoint]} {
            set data_driver $value
            incr data_drivers
        } else {
            error "a port driver of $port in a path of $clock:\n$report"
        }
    }
    set is_input [get_property $startpoint is_port]
    if {[llength $edges] != 6 || [llength $latencies] != 3 || [llength $pessimism] != 3
            || [llength $clock_driver] != 1 || $data_drivers != $is_input
            || [llength $inputs] != 3 * $is_input
            || ![regexp -line "^\\s+$number\\s+data arrival time" $report -> arrival]
            || ![regexp -line "^\\s+$number\\s+data required time" $report -> required]
            || ![regexp -line "^\\s+$number\\s+slack" $report -> slack]
            || abs($slack - [get_property $end slack]) > 1e-5} {
        error "the report of a worst path does not have the expected form:\n$report"
    }
    set input_delay 0.0
    if {$is_input} {
        set input_delay [lindex $inputs 1]
    }
    return [list [lindex $edges 2] [lindex $latencies 1] $input_delay $data_driver \
        [lindex $clock_driver 0] $arrival [lindex $edges 5] [lindex $pessimism 1] $required \
        $slack [get_full_name $startpoint] [get_full_name $endpoint]]
}

# Inputs port by port, each with its own report
proc input_paths {results groups clocks} {
    foreach {group ports} $groups {
        if {[get_property [lindex $ports 0] direction] ne "input"} {
            continue
        }
        foreach port $ports {
            foreach {side delay} {setup max hold min} {
                foreach clock $clocks {
                    set ends [find_timing_paths -from $port -to [get_clocks $clock] \
                        -path_delay $delay -group_path_count 1]
                    foreach end $ends {
                        puts $results [list path $group [get_full_name $port] $side $clock 1 \
                            {*}[path_parts $end $delay $clock]]
                    }
                }
            }
        }
    }
}

# Outputs by group, because a search from a clock to one port at a time is
# slow: the arrival at every port, and the report of the worst one, which
# gives the launch edge and the clock port's driver that all share
proc output_paths {results groups clocks} {
    foreach {group ports} $groups {
        if {[get_property [lindex $ports 0] direction] ne "output"} {
            continue
        }
        foreach {side delay} {setup max hold min} {
            foreach clock $clocks {
                set ends [find_timing_paths -from [get_clocks $clock] -to $ports \
                    -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
                    -unique_paths_to_endpoint]
                set worst {}
                foreach end $ends {
                    set port [get_full_name [get_property $end endpoint]]
                    puts $results [list arrival $group $port $side $clock \
                        [get_property $end arrival] [get_property $end slack]]
                    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
                        set worst $end
                    }
                }
                if {$worst ne ""} {
                    puts $results [list path $group [get_full_name [get_property $worst endpoint]] \
                        $side $clock 0 {*}[path_parts $worst $delay $clock]]
                }
            }
        }
    }
}

# The model's setup and hold arcs hold the constraints' derate and its
# clock-to-output arcs hold none, so the inputs are timed first with the
# derate and the outputs after it is taken out.
input_paths $results $groups $clocks
unset_timing_derate
output_paths $results $groups $clocks

# ------------------------------------------------------------------------------
# Clock arrival at the port registers
# ------------------------------------------------------------------------------
# Mean, earliest and latest clock arrival of a list of clock pins. Without
# derate the early and late arrival are one.
proc arrival_figures {pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        return {}
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [list [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals]]
}

# Every register of each clock, the reference of the port budgets. The SRAMs
# are no sinks of the tree and are left out.
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set clock_pins {}
foreach clock $clocks {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] ne $sram} {
            lappend pins $pin
            dict set clock_pins [get_full_name [$pin instance]] $pin
        }
    }
    puts $results [list all_registers $clock {*}[arrival_figures $pins]]
}

# Registers that capture a group's inputs or launch its outputs
foreach {group ports} $groups {
    set direction [get_property [lindex $ports 0] direction]
    foreach clock $clocks {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $ports -to [get_clocks $clock] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        } else {
            set ends [find_timing_paths -from [get_clocks $clock] -to $ports -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        }
        set registers {}
        foreach end $ends {
            if {$direction eq "input"} {
                set pin [get_property $end endpoint_clock_pin]
            } else {
                set instance [get_full_name [[get_property $end startpoint] instance]]
                if {![dict exists $clock_pins $instance]} {
                    error "output path of $group from $instance, which is no register of $clock"
                }
                set pin [dict get $clock_pins $instance]
            }
            dict set registers [get_full_name $pin] $pin
        }
        if {[dict size $registers]} {
            puts $results [list registers $group $clock \
                {*}[arrival_figures [dict values $registers]]]
        }
    }
}

close $results
