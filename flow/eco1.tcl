# ============================================================================
# flow/eco1.tcl
# ECO 1, link disable, on the top's final database
# ============================================================================

set previous_stage final
source flow/load.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
set_dont_use $::env(DONT_USE)

set eco_build $::env(ECO_BUILD)
set spef_stem $eco_build/extracted
set report_file $eco_build/eco1.rpt
file delete -force $report_file $eco_build/eco1_violators.rpt
set block [ord::get_db_block]

proc report_line {text} {
    global report_file
    set channel [open $report_file a]
    puts $channel $text
    close $channel
    puts "eco1: $text"
}

proc location_um {inst} {
    lassign [$inst getLocation] x y
    return [list [microns $x] [microns $y]]
}

proc is_fill {inst} {
    return [string match sg13g2_fill_* [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------------
# Every cell of the released database but the fill is a start cell: logic,
# clock tree, taps, antenna diodes and macros. Their places are recorded and
# compared at the end.
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
        dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    }
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list [$bterm getName]]
    }
    return [lsort $pins]
}

proc snapshot_nets {} {
    global routed_nets
    set routed_nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set routed_nets [$net getName] [net_pins $net]
        }
    }
}
snapshot_nets

# ----------------------------------------------------------------------------
# Violations on extracted wires
# ----------------------------------------------------------------------------
# Each kind is counted in every scene. A kind that reports no check at all in
# a scene stops the script, since it was not timed.
set check_kinds {setup max_delay hold min_delay slew max_slew capacitance max_capacitance fanout max_fanout}

proc count_lines {command} {
    global eco_build
    set scratch $eco_build/eco1_check.tmp
    {*}$command > $scratch
    set channel [open $scratch]
    set met 0
    set violated 0
    foreach line [split [read $channel] "\n"] {
        if {[regexp {\(VIOLATED\)\s*$} $line]} {
            incr violated
        } elseif {[regexp {\(MET\)\s*$} $line]} {
            incr met
        }
    }
    close $channel
    file delete $scratch
    return [list $met $violated]
}

proc count_violations {label} {
    global check_kinds timing_modes
    set total 0
    foreach mode $timing_modes {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            set counts {}
            foreach {kind option} $check_kinds {
                lassign [count_lines [list report_check_types -scenes $scene -$option -format end -digits 3]] met worst
                if {$met + $worst == 0} {
                    error "eco1: $label: no $kind check reported in scene $scene"
                }
                set violators [list report_check_types -scenes $scene -$option -violators -format end -digits 3]
                lassign [count_lines $violators] met violated
                if {$violated > 0} {
                    {*}$violators >> $::eco_build/eco1_violators.rpt
                }
                lappend counts "$kind $violated"
                incr total $violated
            }
            report_line "$label, $scene: [join $counts {, }]"
        }
    }
    return $total
}

# ----------------------------------------------------------------------------
# Sign-off's extraction of the start database
# ----------------------------------------------------------------------------
source flow/extract.tcl
set start_violations [count_violations "start"]

# ----------------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------------
# The patch names cells and nets as the released netlist does. A name that is
# not found stops the script.
# The router's Tcl has no JSON reader, so the file is turned into nested
# braced lists. Names hold no braces.
set json_to_tcl {
import json, sys
def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(tcl(key) + " " + tcl(item) for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if value is None:
        return "{}"
    return "{" + str(value) + "}"
print(tcl(json.load(open(sys.argv[1]))))
}
set patch [lindex [exec python3 -c $json_to_tcl $eco_build/patch.json] 0]

# The database keeps bus brackets in flattened names escaped, as the netlist
# writes them, so new cells and nets are named the same way.
proc database_name {name} {
    set plain [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $plain]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no cell $name in the database"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco1: no net $name in the database"
    }
    return $net
}

proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco1: cell [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco1: no cell master $name"
    }
    return $master
}

global_route -start_incremental

foreach name [dict get $patch new_nets] {
    if {[$block findNet $name] ne "NULL"} {
        error "eco1: new net $name exists already"
    }
    odb::dbNet_create $block [database_name $name]
}

foreach item [dict get $patch disconnect] {
    [find_pin [find_inst [dict get $item inst]] [dict get $item pin]] disconnect
}

set removed [dict get $patch remove]
foreach name $removed {
    odb::dbInst_destroy [find_inst $name]
}

set new_cells {}
foreach item [concat [dict get $patch add] [dict get $patch registers]] {
    set inst [odb::dbInst_create $block [find_master [dict get $item master]] [database_name [dict get $item name]]]
    dict for {pin net} [dict get $item pins] {
        [find_pin $inst $pin] connect [find_net $net]
    }
    lappend new_cells $inst
}

foreach item [dict get $patch connect] {
    set iterm [find_pin [find_inst [dict get $item inst]] [dict get $item pin]]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [find_net [dict get $item net]]
}
set new_registers {}
foreach item [dict get $patch registers] {
    lappend new_registers [find_inst [dict get $item name]]
}
report_line "netlist: [llength $new_cells] cells added ([llength $new_registers] flip-flops), [llength $removed] removed, [llength [dict get $patch connect]] pins moved"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the centre of the placed cells that it connects
# to, new cells in the order in which their neighbours get places. The fill
# is taken out, and the legalizer then puts the new cells, and later the
# repair's, in the nearest free sites with every start cell locked. The
# fill is put back at the end, and where no new cell stands it comes back
# with its name and place.

# A net counts once, by the centre of its other placed pins. Nets of more
# than max_pull_pins pins (resets, scan enable) pull nothing.
set max_pull_pins 16
set refine_passes 40

proc neighbour_centre {inst placed} {
    global max_pull_pins
    set sum_x 0.0
    set sum_y 0.0
    set nets 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $max_pull_pins} {
            continue
        }
        set net_x 0.0
        set net_y 0.0
        set count 0
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} {
                continue
            }
            lassign [location_um $neighbour] x y
            set net_x [expr {$net_x + $x}]
            set net_y [expr {$net_y + $y}]
            incr count
        }
        if {$count > 0} {
            set sum_x [expr {$sum_x + $net_x / $count}]
            set sum_y [expr {$sum_y + $net_y / $count}]
            incr nets
        }
    }
    if {$nets == 0} {
        return {}
    }
    return [list [expr {$sum_x / $nets}] [expr {$sum_y / $nets}]]
}

set placed [dict create]
foreach name [dict keys $start_cells] {
    if {[lsearch -exact $removed $name] < 0} {
        dict set placed $name 1
    }
}
set waiting $new_cells
while {[llength $waiting] > 0} {
    set still {}
    foreach inst $waiting {
        set centre [neighbour_centre $inst $placed]
        if {$centre eq {}} {
            lappend still $inst
            continue
        }
        lassign $centre x y
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
    if {[llength $still] == [llength $waiting]} {
        error "eco1: [llength $still] new cells connect to no placed cell"
    }
    set waiting $still
}

# Chains of new cells are then drawn together: each new cell moves to the
# centre of its nets, the start cells standing still.
for {set pass 0} {$pass < $refine_passes} {incr pass} {
    foreach inst $new_cells {
        lassign [neighbour_centre $inst $placed] x y
        $inst setLocation [dbu $x] [dbu $y]
    }
}

set fill_cells_start [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        dict set fill_cells_start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}
remove_fillers

proc lock_start_cells {} {
    global start_cells
    set block [ord::get_db_block]
    set statuses [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] || [is_fill $inst]} {
            dict set statuses $name [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    return $statuses
}

proc unlock_start_cells {statuses} {
    set block [ord::get_db_block]
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
}

set statuses [lock_start_cells]
detailed_placement
unlock_start_cells $statuses
report_line "placement: [dict size $fill_cells_start] fill cells taken out"

# ----------------------------------------------------------------------------
# Clock of the new flip-flops
# ----------------------------------------------------------------------------
# New flip-flops join a leaf of the band tree, the late branch that blank_q,
# the aligner and the core registers use, the nearest one with room for one
# more load within the fanout limit of 8. The flip-flop then moves next to
# the leaf's sinks: a sink 200 to 500 um away stretched the leaf's wire until
# its slew passed 150 ps at the typical corner, while its data paths have
# a cycle to spare. A leaf that clocks any sample register, sample gate or
# sample strobe is on the early sample branch and is never taken.
set max_leaf_loads 8
set late_leaf_pattern clknet_leaf_*_clk_band_*
set sample_patterns {u_slice*.sample_data* u_slice*.u_sample_gate* u_aligner.sample_valid* u_aligner.sample_first*}

proc clocks_sample_branch {net} {
    global sample_patterns
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        foreach pattern $sample_patterns {
            if {[string match $pattern $name]} {
                return 1
            }
        }
    }
    return 0
}

set late_leaves [dict create]
foreach net [$block getNets] {
    if {[string match $late_leaf_pattern [$net getName]] && ![clocks_sample_branch $net]} {
        dict set late_leaves [$net getName] $net
    }
}
foreach name {u_aligner.state[1]$_DFFE_PN0P_ u_slice0.blank_q$_DFF_PN0_ u_core_regs.blank_enable$_DFFE_PN0P_} {
    set net [[find_pin [find_inst $name] CLK] getNet]
    if {![dict exists $late_leaves [$net getName]]} {
        error "eco1: the clock leaf [$net getName] of $name is not a late band-tree leaf"
    }
}

proc leaf_centre {net} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lassign [location_um [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    return [list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]]
}

proc leaf_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

foreach inst $new_registers {
    lassign [location_um $inst] x y
    set best ""
    set best_distance 1e9
    dict for {name net} $late_leaves {
        if {[leaf_loads $net] >= $max_leaf_loads} {
            continue
        }
        lassign [leaf_centre $net] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco1: no late leaf with room for [$inst getName]"
    }
    [find_pin $inst CLK] connect $best
    if {[clocks_sample_branch $best]} {
        error "eco1: [$inst getName] landed on the sample branch ([$best getName])"
    }
    lassign [leaf_centre $best] leaf_x leaf_y
    $inst setLocation [dbu $leaf_x] [dbu $leaf_y]
    report_line "clock: [$inst getName] on [$best getName], moved [format %.0f $best_distance] um to its sinks, [leaf_loads $best] loads"
}

set statuses [lock_start_cells]
detailed_placement
unlock_start_cells $statuses

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The top's chains are traced from their scan inputs through buffers to the
# scan data pin of each element. A new flip-flop goes into the nearest chain
# between two late flip-flops outside the sample segment, and no chain may
# pass max_chain_length flip-flops.
# Returns the next element's scan data pin and the count of inverters on the
# way there, through the buffer and inverter pairs that repair put in.
proc next_element {net {inversions 0}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD" || ($master eq $::lockup_cell && $pin eq "D")} {
            return [list $iterm $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"
                || [llength [$master getMTerms]] > 4} {
            continue
        }
        foreach {output inverting} {X 0 Y 1} {
            if {[$master findMTerm $output] ne "NULL"} {
                set found [next_element [[$inst findITerm $output] getNet] \
                    [expr {$inversions + $inverting}]]
                if {$found ne {}} {
                    return $found
                }
            }
        }
    }
    return {}
}

proc trace_chain {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set elements {}
    while {1} {
        set found [next_element $net]
        if {$found eq {}} {
            break
        }
        lassign $found iterm inversions
        set inst [$iterm getInst]
        lappend elements [list $inst $iterm [expr {$inversions % 2}]]
        set net [[$inst findITerm Q] getNet]
    }
    return $elements
}

proc is_late_flop {inst} {
    global sample_patterns
    if {[[$inst getMaster] getName] eq $::lockup_cell} {
        return 0
    }
    foreach pattern $sample_patterns {
        if {[string match $pattern [$inst getName]]} {
            return 0
        }
    }
    return 1
}

set chains [dict create]
foreach {scan_in scan_out} $scan_chains {
    set elements [trace_chain $scan_in]
    set flops 0
    foreach element $elements {
        if {[[[lindex $element 0] getMaster] getName] ne $lockup_cell} {
            incr flops
        }
    }
    dict set chains $scan_in [list $elements $flops]
}

foreach inst $new_registers {
    lassign [location_um $inst] x y
    set best {}
    set best_distance 1e9
    dict for {scan_in chain} $chains {
        lassign $chain elements flops
        if {$flops + 1 > $max_chain_length} {
            continue
        }
        for {set index 0} {$index + 1 < [llength $elements]} {incr index} {
            set previous [lindex $elements $index 0]
            lassign [lindex $elements [expr {$index + 1}]] next next_pin inverted
            if {![is_late_flop $previous] || ![is_late_flop $next] || $inverted} {
                continue
            }
            lassign [location_um $previous] previous_x previous_y
            set distance [expr {abs($previous_x - $x) + abs($previous_y - $y)}]
            if {$distance < $best_distance} {
                set best [list $scan_in $index]
                set best_distance $distance
            }
        }
    }
    if {$best eq {}} {
        error "eco1: no chain place for [$inst getName]"
    }
    lassign $best scan_in index
    lassign [dict get $chains $scan_in] elements flops
    lassign [lindex $elements [expr {$index + 1}]] next next_pin inverted
    set chain_net [$next_pin getNet]
    $next_pin disconnect
    [find_pin $inst SCD] connect $chain_net
    $next_pin connect [[find_pin $inst Q] getNet]
    set elements [linsert $elements [expr {$index + 1}] [list $inst [find_pin $inst SCD] 0]]
    dict set chains $scan_in [list $elements [expr {$flops + 1}]]
    report_line "scan: [$inst getName] in chain $scan_in after [[lindex $elements $index 0] getName], [format %.0f $best_distance] um, [expr {$flops + 1}] flip-flops"
}

# ----------------------------------------------------------------------------
# Supplies and first route
# ----------------------------------------------------------------------------
global_connect

# A net whose pins changed or moved loses its wires, and the detailed router
# routes every net without wires
proc destroy_changed_wires {} {
    global routed_nets
    set block [ord::get_db_block]
    set count 0
    dict for {name pins} $routed_nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [net_pins $net] eq $pins} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr count
    }
    return $count
}

proc route_changes {round} {
    global eco_build route_iterations antenna_diode antenna_margin
    set rerouted [destroy_changed_wires]
    global_route -end_incremental
    detailed_route -droute_end_iter $route_iterations -output_drc $eco_build/eco1_drc_$round.rpt
    set antennas [check_antennas -report_file $eco_build/eco1_antennas_$round.rpt]
    if {$antennas > 0} {
        global_route -start_incremental
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        destroy_changed_wires
        global_route -end_incremental
        detailed_route -droute_end_iter $route_iterations -output_drc $eco_build/eco1_drc_$round.rpt
        set antennas [check_antennas -report_file $eco_build/eco1_antennas_$round.rpt]
    }
    snapshot_nets
    report_line "route $round: $rerouted nets rerouted, $antennas antenna violations"
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# Repair works on estimated wires, because on extracted ones it only sizes
# cells, and the start cells are locked. Only nets with a pin on a new cell
# are open to it, so the rest of the released layout keeps its buffering
# wherever the estimate reads differently from the extraction. Only new
# cells and those that the repair adds can move or change size.
proc open_nets {} {
    global start_cells
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend names [$net getName]
            }
        }
    }
    return [lsort -unique $names]
}

proc repair_changes {} {
    global setup_margin hold_margin
    set statuses [lock_start_cells]
    set_dont_touch [get_nets *]
    unset_dont_touch [get_nets [open_nets]]
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    unset_dont_touch [get_nets *]
    unlock_start_cells $statuses
}

set round 0
set violations 1
while {$violations > 0 && $round < 3} {
    incr round
    if {$round > 1} {
        global_route -start_incremental
    }
    repair_changes
    route_changes $round
    source flow/extract.tcl
    set violations [count_violations "after route $round"]
}

# ----------------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement

write_db  $eco_build/final.odb
write_def $eco_build/final.def
write_verilog $eco_build/final.v

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
set moved {}
set gone {}
dict for {name place} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {[lsearch -exact $removed $name] < 0} {
            lappend gone $name
        }
        continue
    }
    if {[list [$inst getLocation] [$inst getOrient]] ne $place} {
        lappend moved $name
    }
}
set fill_displaced {}
dict for {name place} $fill_cells_start {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation]] ne $place} {
        lappend fill_displaced $name
    }
}
report_line "fill: [llength $fill_displaced] of [dict size $fill_cells_start] fill cells not back with their name, size and place"
set channel [open $eco_build/fill_displaced.txt w]
puts $channel [join $fill_displaced "\n"]
close $channel

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![is_fill $inst]} {
        incr added
    }
}
report_line "cells: $added added, [llength $removed] removed by the patch, [llength $moved] start cells moved, [llength $gone] start cells lost"
foreach name $moved {
    report_line "moved: $name"
}
foreach name $gone {
    report_line "lost: $name"
}

set failures {}
if {$violations > 0} {
    lappend failures "$violations violations remain"
}
if {[llength $moved] > 0 || [llength $gone] > 0} {
    lappend failures "start cells moved or lost"
}
if {[llength $failures] > 0} {
    error "eco1: [join $failures {, }]"
}
report_line "done"
