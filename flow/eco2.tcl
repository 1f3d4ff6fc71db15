# ============================================================================
# flow/eco2.tcl
# ECO 2, correction limit, from spare cells on the final partition
# ============================================================================

source flow/load.tcl
read_db $::env(ECO2_START)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set ::clock_tree_built 1
source flow/scenes.tcl

set block [ord::get_db_block]
set report_file $build/eco2.rpt
file delete -force $report_file

proc report_line {text} {
    global report_file
    set channel [open $report_file a]
    puts $channel $text
    close $channel
    puts "eco2: $text"
}

proc location_um {inst} {
    set box [$inst getBBox]
    list [microns [$box xCenter]] [microns [$box yCenter]]
}

proc plain_name {name} {
    string map [list "\\" ""] $name
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
# Every cell's master, place, orientation and status, compared at the end,
# and every routed net's pins, from which the nets to reroute follow.
proc cell_record {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [cell_record $inst]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list [$bterm getName]]
    }
    return [lsort $pins]
}

set start_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_nets [$net getName] [net_pins $net]
    }
}

# ----------------------------------------------------------------------------
# Queries on the netlist
# ----------------------------------------------------------------------------
# Synthesis names gates and nets freely, so the change finds its nets from
# the registers, whose names it keeps. A structure other than the one
# expected stops the script.
proc register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$name\$" [plain_name [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco2: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "eco2: [$inst getName] has no pin $name"
    }
    return $iterm
}

proc pin_net {inst name} {
    set net [[pin $inst $name] getNet]
    if {$net eq "NULL"} {
        error "eco2: pin $name of [$inst getName] is not connected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco2: net [$net getName] has no driving cell"
}

proc master_of {iterm} {
    [[$iterm getInst] getMaster] getName
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# The gate behind a register's D, through one inverter if there is one
proc d_gate {inst} {
    set iterm [driver [pin_net $inst D]]
    if {[string match sg13g2_inv_* [master_of $iterm]]} {
        set iterm [driver [pin_net [$iterm getInst] A]]
    }
    return [$iterm getInst]
}

# Input pins that form one AND term of an AND-OR cell
set term_pairs {
    sg13g2_a22oi_1 {{A1 A2} {B1 B2}}
    sg13g2_a21o_1  {{A1 A2}}
    sg13g2_a21oi_1 {{A1 A2}}
    sg13g2_and2_1  {{A B}}
}

# The net that shares an AND term of gate with the net given
proc term_partner {gate net} {
    global term_pairs
    set master [[$gate getMaster] getName]
    if {![dict exists $term_pairs $master]} {
        error "eco2: [$gate getName] is a $master, not an AND-OR gate"
    }
    foreach pair [dict get $term_pairs $master] {
        lassign $pair first second
        if {[pin_net $gate $first] eq $net} {
            return [pin_net $gate $second]
        }
        if {[pin_net $gate $second] eq $net} {
            return [pin_net $gate $first]
        }
    }
    error "eco2: [$net getName] is in no AND term of [$gate getName]"
}

# The input pin of gate, or of the gates one level behind it, whose net
# comes from a cell of the named unit. Registers are not passed.
proc input_from_unit {gate prefix} {
    set found {}
    set gates [list $gate]
    foreach level {0 1} {
        set next {}
        foreach cell $gates {
            if {[[$cell getMaster] findMTerm CLK] ne "NULL"} {
                continue
            }
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set source [[driver [$iterm getNet]] getInst]
                if {[string first $prefix [plain_name [$source getName]]] == 0} {
                    lappend found $iterm
                } else {
                    lappend next $source
                }
            }
        }
        if {[llength $found] > 0} {
            break
        }
        set gates $next
    }
    if {[llength $found] != 1} {
        error "eco2: [llength $found] inputs from $prefix behind [$gate getName]"
    }
    return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# Nets of the change
# ----------------------------------------------------------------------------
# Register block: the LINK_CONFIG write enable and its inverse share the two
# AND terms of each am_age_limit bit's next state with the write data and
# the bit itself. The LINK_CONFIG read select shares an AND term of
# cfg_rdata[0]'s next state with am_age_limit[0].
set age_bit      [register {u_regs.am_age_limit[0]}]
set age_gate     [d_gate $age_bit]
set write_data_0 [pin_net [register {u_regs.request_data[0]}] Q]
set write_enable [term_partner $age_gate $write_data_0]
set hold_enable  [term_partner $age_gate [pin_net $age_bit Q]]
set hold_driver [driver $hold_enable]
if {![string match sg13g2_inv_* [master_of $hold_driver]] || [pin_net [$hold_driver getInst] A] ne $write_enable} {
    error "eco2: [$hold_enable getName] is not the inverse of [$write_enable getName]"
}
set write_data_7 [pin_net [register {u_regs.request_data[7]}] Q]
set reset_leaf   [pin_net $age_bit RESET_B]

set read_bit_0   [register {u_regs.cfg_rdata[0]}]
set read_select  {}
foreach iterm [[pin_net $age_bit Q] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $age_gate
            && [string match sg13g2_a22oi_* [master_of $iterm]]} {
        lappend read_select [term_partner [$iterm getInst] [pin_net $age_bit Q]]
    }
}
if {[llength $read_select] != 1} {
    error "eco2: [llength $read_select] read selects beside am_age_limit\[0\]"
}
set read_bit_7   [register {u_regs.cfg_rdata[7]}]
set read_next_7  [pin_net $read_bit_7 D]

# Root search: the codeword's fail flag and degree are loaded from the
# Berlekamp-Massey result in the result_valid cycle. The load paths of the
# length register give result_length bit by bit, and the fail flag's gives
# result_fail and the pin that takes it.
set fail_bit     [register {u_decoder.u_chien.fail}]
set fail_input   [input_from_unit [d_gate $fail_bit] u_decoder.u_bm.]
set result_fail  [$fail_input getNet]
set length {}
foreach bit {0 1 2 3} {
    set length_bit [register "u_decoder.u_chien.length\[$bit\]"]
    lappend length [[input_from_unit [d_gate $length_bit] u_decoder.u_bm.] getNet]
}
lassign $length length_0 length_1 length_2 length_3

foreach {label net} [list "write enable" $write_enable "inverse write enable" $hold_enable \
        "write data bit 7" $write_data_7 "reset leaf" $reset_leaf "read select" $read_select \
        "cfg_rdata\[7\] next" $read_next_7 "result_fail" $result_fail "result_length\[0\]" $length_0 \
        "result_length\[1\]" $length_1 "result_length\[2\]" $length_2 "result_length\[3\]" $length_3] {
    report_line "net: $label [$net getName], [loads $net] loads"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A spare is free while every input other than clock and scan is on a tie
# net of its cluster. Distance is routed distance round the SRAM strips and
# their halos, on a grid of one spare bin.
proc is_tie_net {net} {
    expr {$net ne "NULL" && [string match sg13g2_tie* [master_of [driver $net]]]}
}

proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $name in {CLK SCD SCE}} {
            continue
        }
        if {![is_tie_net [$iterm getNet]]} {
            return 0
        }
    }
    return 1
}

set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName]] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        dict set spares [$inst getName] $inst
    }
}
report_line "spares: [dict size $spares] spare cells"

set grid_step $spare_bin
set die [$block getDieArea]
set grid_columns [expr {int(ceil([microns [$die xMax]] / $grid_step))}]
set grid_rows    [expr {int(ceil([microns [$die yMax]] / $grid_step))}]
set blocked [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {int(([microns [$box xMin]] - $spare_obstacle_halo) / $grid_step)}]
    set y0 [expr {int(([microns [$box yMin]] - $spare_obstacle_halo) / $grid_step)}]
    set x1 [expr {int(([microns [$box xMax]] + $spare_obstacle_halo) / $grid_step)}]
    set y1 [expr {int(([microns [$box yMax]] + $spare_obstacle_halo) / $grid_step)}]
    for {set x $x0} {$x <= $x1} {incr x} {
        for {set y $y0} {$y <= $y1} {incr y} {
            dict set blocked $x,$y 1
        }
    }
}

# Routed distance in um from a point to every grid cell, by breadth-first
# search over the free cells. Gates that join the same pins share a search.
set searches [dict create]

proc distances_from {x y} {
    global grid_step grid_columns grid_rows blocked searches
    set start [expr {int($x / $grid_step)}],[expr {int($y / $grid_step)}]
    if {[dict exists $searches $start]} {
        return [dict get $searches $start]
    }
    set distance [dict create $start 0]
    set front [list $start]
    while {[llength $front] > 0} {
        set next {}
        foreach cell $front {
            lassign [split $cell ,] cx cy
            set step [expr {[dict get $distance $cell] + 1}]
            foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
                set nx [expr {$cx + $dx}]
                set ny [expr {$cy + $dy}]
                if {$nx < 0 || $ny < 0 || $nx >= $grid_columns || $ny >= $grid_rows} {
                    continue
                }
                set key $nx,$ny
                if {[dict exists $distance $key] || [dict exists $blocked $key]} {
                    continue
                }
                dict set distance $key $step
                lappend next $key
            }
        }
        set front $next
    }
    dict set searches $start $distance
    return $distance
}

proc routed_distance {distance inst} {
    global grid_step
    lassign [location_um $inst] x y
    set key [expr {int($x / $grid_step)}],[expr {int($y / $grid_step)}]
    if {![dict exists $distance $key]} {
        return 1e9
    }
    expr {[dict get $distance $key] * $grid_step}
}

# The nearest free spare of a role (nand2, nor2, and2, or2, mux2, buf, ff)
# to the centre of the pins that it joins
proc nearest_spare {role iterms} {
    global spares
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [location_um [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $iterms]}]
    set centre_y [expr {$sum_y / [llength $iterms]}]
    set distance [distances_from $centre_x $centre_y]
    set best {}
    set best_distance 1e9
    dict for {name inst} $spares {
        if {![regexp "^spare_\[0-9\]+_${role}(_\[0-9\]+)?\$" $name] || ![is_free $inst]} {
            continue
        }
        set reach [routed_distance $distance $inst]
        if {$reach < $best_distance} {
            set best $inst
            set best_distance $reach
        }
    }
    if {$best eq {}} {
        error "eco2: no free spare $role"
    }
    return [list $best $best_distance [format {%.0f %.0f} $centre_x $centre_y]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# The spare gates, their ties and tie nets are dont_touch, which the
# database enforces on connect and disconnect, so it is lifted for each
# edit of a used spare and set again after it. A used input leaves its
# tie; the tie cell stays where it is.
set used {}
set max_loads 8

proc used_spare {role purpose iterms} {
    global used
    lassign [nearest_spare $role $iterms] inst reach centre
    lappend used [list [$inst getName] [[$inst getMaster] getName] $purpose $reach]
    report_line "spare: [$inst getName] ([[$inst getMaster] getName]) for $purpose, $reach um from the pins at $centre"
    return $inst
}

proc with_touch_lifted {inst script} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
            lappend nets [$iterm getNet]
        }
    }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach net $nets {
        $net setDoNotTouch 0
    }
    uplevel 1 $script
    $inst setDoNotTouch $touch
    foreach net $nets {
        if {[$net getITermCount] > 0} {
            $net setDoNotTouch 1
        }
    }
}

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
        error "eco2: $name exists already"
    }
    odb::dbNet_create $block $name
}

# Connects a pin of a spare to a net. A net that has its full load already
# gives its load nearest to the spare to a free spare buffer driven from the
# net, which then drives that load and the spare's pin.
proc tap {net inst pin_name} {
    global max_loads
    set iterm [pin $inst $pin_name]
    if {[loads $net] >= $max_loads} {
        set nearest {}
        set nearest_distance 1e9
        lassign [location_um $inst] x y
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                continue
            }
            lassign [location_um [$other getInst]] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$distance < $nearest_distance} {
                set nearest $other
                set nearest_distance $distance
            }
        }
        set buffer [used_spare buf "the full net [$net getName]" [list $iterm $nearest]]
        set branch [new_net "eco2_[$net getName]_branch"]
        with_touch_lifted $buffer {
            [pin $buffer A] disconnect
            [pin $buffer A] connect $net
            [pin $buffer X] connect $branch
        }
        $nearest disconnect
        $nearest connect $branch
        report_line "fanout: [$net getName] had [expr {[loads $net]}] loads, [[$nearest getInst] getName] moved behind [$buffer getName]"
        set net $branch
    }
    with_touch_lifted $inst {
        $iterm disconnect
        $iterm connect $net
    }
    if {[loads $net] > $max_loads} {
        error "eco2: [$net getName] has [loads $net] loads"
    }
}

proc drive {inst pin_name net} {
    with_touch_lifted $inst {
        set iterm [pin $inst $pin_name]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}

global_route -start_incremental

# CORRECTION_LIMIT register: a spare flip-flop on the ungated clock, already
# in a scan chain. Its Q net is the next chain flip-flop's scan input and is
# kept, so that the new loads join it. D comes from a spare MUX2 that holds
# the bit unless LINK_CONFIG is written.
set limit_bit [used_spare ff "CORRECTION_LIMIT" [list [pin $age_bit D] [driver $write_data_7] [pin $read_bit_7 D]]]
set limit [pin_net $limit_bit Q]
set limit_next [new_net eco2_limit_next]
set limit_mux [used_spare mux2 "the CORRECTION_LIMIT write" [list [pin $limit_bit D] [driver $write_data_7] [driver $hold_enable]]]
tap $write_data_7 $limit_mux A0
tap $limit $limit_mux A1
tap $hold_enable $limit_mux S
drive $limit_mux X $limit_next
drive $limit_bit D $limit_next
tap $reset_leaf $limit_bit RESET_B

# Read of LINK_CONFIG bit 7: cfg_rdata[7] takes the old next state OR
# (read select AND the bit)
set read_term [new_net eco2_read_limit]
set read_next [new_net eco2_rdata7_next]
set read_and [used_spare and2 "the LINK_CONFIG read of bit 7" [list [driver $read_select] [pin $read_bit_7 D]]]
tap $read_select $read_and A
tap $limit $read_and B
drive $read_and X $read_term
set read_or [used_spare or2 "the read data of bit 7" [list [pin $read_bit_7 D] [driver $read_next_7] [pin $read_and X]]]
tap $read_next_7 $read_or A
tap $read_term $read_or B
drive $read_or X $read_next
[pin $read_bit_7 D] disconnect
[pin $read_bit_7 D] connect $read_next

# Degree eight with the limit set joins result_fail at the fail flag's load
# pin: fail next = result_fail OR (length 1000 AND limit). Length bit 3 is
# the latest of the result, so it enters the last gate, an A21OI, whose
# output is inverted back. The limit is static and pulls no gate towards
# itself: every gate of the decode goes to the nearest free spare of its
# master to the centre of the decoder pins that the decode joins.
set decoder_pins [list [driver $length_0] [driver $length_1] [driver $length_2] [driver $length_3] \
                      [driver $result_fail] $fail_input]
set low_zero     [new_net eco2_length_low_zero]
set limit_n      [new_net eco2_limit_n]
set middle_limit [new_net eco2_length_middle_limit]
set lower_limit  [new_net eco2_length_lower_limit]
set fail_n       [new_net eco2_result_fail_n]
set fail_next    [new_net eco2_result_fail]

set low_nor [used_spare nor2 "length bits 1:0 zero" $decoder_pins]
tap $length_0 $low_nor A
tap $length_1 $low_nor B
drive $low_nor Y $low_zero

set limit_inv [used_spare inv "the limit inverted" $decoder_pins]
tap $limit $limit_inv A
drive $limit_inv Y $limit_n

set middle_nor [used_spare nor2 "length bit 2 zero and the limit" $decoder_pins]
tap $length_2 $middle_nor A
tap $limit_n $middle_nor B
drive $middle_nor Y $middle_limit

set lower_and [used_spare and2 "length bits 2:0 zero and the limit" $decoder_pins]
tap $low_zero $lower_and A
tap $middle_limit $lower_and B
drive $lower_and X $lower_limit

set fail_aoi [used_spare a21oi "length bit 3 and result_fail" $decoder_pins]
$fail_input disconnect
tap $lower_limit $fail_aoi A1
tap $length_3 $fail_aoi A2
tap $result_fail $fail_aoi B1
drive $fail_aoi Y $fail_n

set fail_inv [used_spare inv "the fail flag's load" $decoder_pins]
tap $fail_n $fail_inv A
drive $fail_inv Y $fail_next
$fail_input connect $fail_next

# ----------------------------------------------------------------------------
# Checks of the edit
# ----------------------------------------------------------------------------
# No cell added, removed, resized or moved; every net within the fanout
# limit. A spare tie net left without a load is reported.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        error "eco2: cell $name added"
    }
    if {[dict get $start_cells $name] ne [cell_record $inst]} {
        error "eco2: cell $name changed"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    error "eco2: cells removed"
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [loads $net] > $max_loads && [$net getSigType] eq "SIGNAL"} {
        set name [$net getName]
        if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
            error "eco2: [$net getName] has [loads $net] loads"
        }
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_low_* [$net getName]] || [string match spare_*_high [$net getName]]} {
        if {[loads $net] == 0} {
            report_line "tie: [$net getName] drives no pin after the edit"
        }
    }
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# A net whose pins changed loses its wires and is routed again. New nets
# have none. Every other net keeps its wires, which the detailed router
# loads and may shift aside where a used spare's pin must be reached;
# dont_touch on them changes nothing there.
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_nets $name]} {
        lappend rerouted $name
        continue
    }
    if {[dict get $start_nets $name] ne [net_pins $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
}
report_line "route: [llength $rerouted] nets with changed pins: [lsort $rerouted]"
global_route -end_incremental
detailed_route -droute_end_iter $route_iterations -output_drc $build/eco2_drc.rpt
if {[file size $build/eco2_drc.rpt] > 0} {
    error "eco2: the detailed route left violations ($build/eco2_drc.rpt)"
}
set antennas [check_antennas -report_file $build/eco2_antennas.rpt]
report_line "route: $antennas antenna violations"
if {$antennas > 0} {
    error "eco2: $antennas antenna violations after the route"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# The used spares, for the floorplan and scan check and the spare tables
set channel [open $build/spares_used.json w]
puts $channel "\{\n  \"spares\": \["
set entries {}
foreach entry $used {
    lassign $entry name master purpose reach
    set inst [$block findInst $name]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins "\"[[$iterm getMTerm] getName]\": \"[plain_name [[$iterm getNet] getName]]\""
        }
    }
    lappend entries "    \{\"cell\": \"$name\", \"master\": \"$master\", \"purpose\": \"$purpose\", \"reach_um\": $reach, \"pins\": \{[join $pins {, }]\}\}"
}
puts $channel [join $entries ",\n"]
puts $channel "  \],\n  \"nets_with_changed_pins\": [llength $rerouted]\n\}"
close $channel

save_stage final
write_verilog $build/final.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
# As sign-off extracts, after the database is written
source flow/extract.tcl
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay min_max -group_path_count 20 -format end -digits 3 > $build/eco2_ends.rpt
foreach iterm [list [pin $fail_bit D] [pin $read_bit_7 D] [pin $limit_bit D]] {
    report_checks -to [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]] \
        -path_delay min_max -fields {fanout slew cap} -digits 3 >> $build/eco2_paths.rpt
}
report_line "[llength $used] spares used, [llength $rerouted] nets with changed pins"
