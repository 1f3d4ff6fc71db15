# ============================================================================
# flow/stitch.tcl
# Scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------
set scan_masters {}
foreach {plain twin} $scan_twins {
    lappend scan_masters $twin
}
set flops {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
        set box [$inst getBBox]
        lappend flops [list $inst [microns [$box xCenter]] [microns [$box yCenter]]]
    }
}
set chain_count [expr {[llength $scan_chains] / 2}]
set flop_count  [llength $flops]
set chain_length [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$chain_length > $max_chain_length} {
    error "$flop_count scan flip-flops need chains of $chain_length, limit $max_chain_length"
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Each chain takes a slice of the flip-flops by x. It runs south through the
# west half of its slice and back north through the east half, in bands that
# alternate direction, so both its ends lie near the scan pins on the north
# edge.
proc serpentine {flops band_height direction} {
    set bands [dict create]
    foreach flop $flops {
        set band [expr {int(floor([lindex $flop 2] / $band_height))}]
        dict lappend bands $band $flop
    }
    set order [lsort -integer [dict keys $bands]]
    if {$direction eq "south"} {
        set order [lreverse $order]
    }
    set result {}
    set eastward 1
    foreach band $order {
        set row [lsort -real -index 1 [dict get $bands $band]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend result {*}$row
        set eastward [expr {!$eastward}]
    }
    return $result
}

proc is_sync_first_stage {inst} {
    global sync_first_stage
    return [regexp $sync_first_stage [$inst getName]]
}

# ----------------------------------------------------------------------------
# Sample segment
# ----------------------------------------------------------------------------
# Where the settings name ports whose registers take an early clock branch,
# each chain holds its share of those registers in one segment, and a lockup
# latch after the segment holds shift hold out of the branch. Levels without
# such ports have no segment.
set segment_members [dict create]
if {[info exists scan_segment_ports]} {
    foreach inst [port_registers $scan_segment_ports] {
        dict set segment_members $inst 1
    }
}

proc clock_driver {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set input "NULL"
        if {$driver ne "NULL" && [llength [[$driver getMaster] getMTerms]] <= 4} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return $driver
        }
        set net [$input getNet]
    }
    return "NULL"
}

proc is_gated {inst} {
    global clock_gate_cells
    set driver [clock_driver $inst]
    return [expr {$driver ne "NULL" &&
                  [lsearch -exact $clock_gate_cells [[$driver getMaster] getName]] >= 0}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc port_location {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [microns [$box xCenter]] [microns [$box yCenter]]
}

# The segment keeps the members in chain order, except that its last
# register must be behind a clock gate, because the latch takes that
# register's clock. It goes in where it adds the least wire, because the
# sample registers lie along the north band, away from the rest of a slice.
proc gather_segment {order members scan_in scan_out} {
    set segment {}
    set rest {}
    foreach flop $order {
        if {[dict exists $members [lindex $flop 0]]} {
            lappend segment $flop
        } else {
            lappend rest $flop
        }
    }
    if {[llength $segment] == 0} {
        return [list $order {}]
    }

    # The sample registers stand along the north edge beside their ports,
    # which are in bit order, so the segment runs west to east and each
    # register's scan output stays a short wire.
    set segment [lsort -real -index 1 $segment]

    set tail [llength $segment]
    while {$tail > 0 && ![is_gated [lindex $segment $tail-1 0]]} {
        incr tail -1
    }
    if {$tail == 0} {
        error "no sample register of chain $scan_in is behind a clock gate"
    }
    set segment [concat [lreplace $segment $tail-1 $tail-1] [lrange $segment $tail-1 $tail-1]]

    set points [list [port_location $scan_in]]
    foreach flop $rest {
        lappend points [lrange $flop 1 2]
    }
    lappend points [port_location $scan_out]
    set head_point [lrange [lindex $segment 0] 1 2]
    set tail_point [lrange [lindex $segment end] 1 2]
    set best 0
    set best_cost -1
    for {set position 0} {$position <= [llength $rest]} {incr position} {
        set before [lindex $points $position]
        set after  [lindex $points $position+1]
        set cost [expr {[distance $before $head_point] + [distance $tail_point $after]
                        - [distance $before $after]}]
        if {$best_cost < 0 || $cost < $best_cost} {
            set best $position
            set best_cost $cost
        }
    }
    set order [concat [lrange $rest 0 $best-1] $segment [lrange $rest $best end]]
    return [list $order [lindex $segment end 0]]
}

set by_x [lsort -real -index 1 $flops]
set chains {}
set segment_tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set from  [expr {$chain * $flop_count / $chain_count}]
    set to    [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set slice [lrange $by_x $from $to]
    set half  [expr {[llength $slice] / 2}]
    set order [concat \
        [serpentine [lrange $slice 0 [expr {$half - 1}]] $scan_band_height south] \
        [serpentine [lrange $slice $half end] $scan_band_height north]]
    set ports [lrange $scan_chains [expr {2 * $chain}] [expr {2 * $chain + 1}]]
    lassign [gather_segment $order $segment_members {*}$ports] order segment_tail

    # A chain never ends on a synchronizer's first stage, because the scan
    # output would be a second path out of that stage. Such a stage trades
    # places with the nearest flip-flop before it that is no such stage and
    # not in the sample segment.
    set last [expr {[llength $order] - 1}]
    set other $last
    if {[is_sync_first_stage [lindex $order $last 0]]} {
        while {$other > 0 && ([is_sync_first_stage [lindex $order $other 0]]
                              || [dict exists $segment_members [lindex $order $other 0]])} {
            incr other -1
        }
    }
    if {$other != $last} {
        set stage [lindex $order $last]
        lset order $last [lindex $order $other]
        lset order $other $stage
    }
    lappend chains $order
    lappend segment_tails $segment_tail
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# The lockup latch is transparent while its clock is low, so a bit leaves it
# half a cycle after its register took it and reaches the next register in
# the same cycle. Its reset is tied off.
proc lockup_latch {register index} {
    global lockup_cell lockup_tie_cell
    set block [ord::get_db_block]
    set db [ord::get_db]
    set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] scan_lockup_$index]
    set tie [odb::dbInst_create $block [$db findMaster $lockup_tie_cell] scan_lockup_tie_$index]

    [$latch findITerm D] connect [output_net $register]
    [$latch findITerm GATE_N] connect [[$register findITerm CLK] getNet]
    set high [odb::dbNet_create $block scan_lockup_reset_$index]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    set net [odb::dbNet_create $block scan_lockup_q_$index]
    [$latch findITerm Q] connect $net

    lassign [$register getLocation] x y
    set x [expr {$x + [[$register getMaster] getWidth]}]
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    $tie setLocation [expr {$x + [[$latch getMaster] getWidth]}] $y
    $tie setPlacementStatus PLACED
    return $net
}

# The scan outputs are tied low in the RTL. Their tie cells are removed once
# nothing else reads them.
set released {}
foreach {scan_in scan_out} $scan_chains order $chains segment_tail $segment_tails {
    set net [port_net $scan_in]
    set segment_length 0
    foreach flop $order {
        set inst [lindex $flop 0]
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $net
        set net [output_net $inst]
        if {[dict exists $segment_members $inst]} {
            incr segment_length
        }
        if {$inst eq $segment_tail} {
            regexp {\[(\d+)\]} $scan_in -> index
            set net [lockup_latch $inst $index]
            puts "chain $scan_in: sample segment of $segment_length registers ends at\
                [$inst getName], lockup latch scan_lockup_$index"
        }
    }

    set out_port [$block findBTerm $scan_out]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        lappend released $old_net
    }
    $out_port connect $net
    puts "chain $scan_in -> $scan_out: [llength $order] flip-flops"
}

foreach net [lsort -unique $released] {
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set readers 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr readers
        } elseif {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        }
    }
    if {$readers == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}
