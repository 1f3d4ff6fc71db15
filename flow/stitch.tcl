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

set by_x [lsort -real -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set from  [expr {$chain * $flop_count / $chain_count}]
    set to    [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set slice [lrange $by_x $from $to]
    set half  [expr {[llength $slice] / 2}]
    set order [concat \
        [serpentine [lrange $slice 0 [expr {$half - 1}]] $scan_band_height south] \
        [serpentine [lrange $slice $half end] $scan_band_height north]]

    # A chain never ends on a synchronizer's first stage, because the scan
    # output would be a second path out of that stage. Such a stage trades
    # places with the nearest flip-flop before it that is no such stage.
    set last [expr {[llength $order] - 1}]
    set other $last
    while {$other > 0 && [is_sync_first_stage [lindex $order $other 0]]} {
        incr other -1
    }
    if {$other != $last} {
        set stage [lindex $order $last]
        lset order $last [lindex $order $other]
        lset order $other $stage
    }
    lappend chains $order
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

# The scan outputs are tied low in the RTL. Their tie cells are removed once
# nothing else reads them.
set released {}
foreach {scan_in scan_out} $scan_chains order $chains {
    set net [port_net $scan_in]
    foreach flop $order {
        set inst [lindex $flop 0]
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $net
        set net [output_net $inst]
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
