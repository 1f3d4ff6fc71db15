# ==============================================================================
# flat_design.tcl
# Top and partition netlists linked flat, with parasitics
# ==============================================================================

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

# Drivers without and with partial parasitics, one results line each, and
# each driver without parasitics with the loads on its net and its cell. A
# driver with no net or no load has no wire for the router to extract.
proc write_annotation {results} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set section {}
    foreach line [split $text \n] {
        if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
            puts $results "unannotated $count"
            set section unannotated
        } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
            puts $results "partial $count"
            set section partial
        } elseif {$section eq "unannotated" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
            puts $results [list driver $name {*}[driver_loads $name]]
        }
    }
}

# Loads on the net of a driver, -1 for one without a net, and the driver's
# cell, or port for a top port
proc driver_loads {name} {
    set object [get_pins -quiet $name]
    set cell port
    if {[llength $object] == 1} {
        set cell [get_property [$object instance] ref_name]
    } else {
        set object [get_ports -quiet $name]
    }
    if {[llength $object] != 1} {
        error "unannotated driver $name is neither one pin nor one port"
    }
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net]} {
        return [list -1 $cell]
    }
    with_output_to_variable text {report_net [get_full_name $net]}
    if {![regexp -line {^\s*Number of loads:\s*(\d+)\s*$} $text -> loads]} {
        error "no load count for the net of $name:\n$text"
    }
    return [list $loads $cell]
}
