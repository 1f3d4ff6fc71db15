# ============================================================================
# flow/dfr_top/pdn.tcl
# Top grid on TopMetal1 and TopMetal2, supply taps
# ============================================================================

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
# TopMetal2 straps run east and west over the whole die, partitions included.
# TopMetal1 straps feed the top's own rows, and the ring's TopMetal1 sides
# are the edge trunks that spread the tap currents over the straps.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_ring -grid top -layers {TopMetal1 TopMetal2} -widths $ring_width \
    -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid top -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
    -offset $strap_tm1_offset -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_tm2_width -pitch $strap_tm2_pitch \
    -offset $strap_tm2_offset -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The partitions' supply pins are their TopMetal1 straps, joined to the
# TopMetal2 straps above them.
define_pdn_grid -name links -macro -instances [join $partitions |] -grid_over_boundary
add_pdn_connect -grid links -layers {TopMetal1 TopMetal2}

pdngen -dont_add_pins

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------
# Supply enters only at these pins: two on the west edge, two on the east
# edge and one in the middle of the north edge for each net.
set block [ord::get_db_block]
set die_width [microns [[$block getDieArea] xMax]]
set topmetal2 [[[ord::get_db] getTech] findLayer TopMetal2]

proc strap_boxes {net layer} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $layer && ![$wire isVia]} {
                lappend boxes [list [microns [$wire xMin]] [microns [$wire yMin]] \
                                    [microns [$wire xMax]] [microns [$wire yMax]]]
            }
        }
    }
    return $boxes
}

proc add_tap {net layer name box} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $bpin $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

set tap_table {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach box [strap_boxes $net $topmetal2] {
        lassign $box x0 y0 x1 y1
        if {$x0 <= 0 && $x1 >= $die_width} {
            lappend straps $box
        }
    }
    if {[llength $straps] == 0} {
        error "no full-width TopMetal2 strap on $net_name"
    }

    set index 0
    foreach height $tap_heights {
        set nearest [lindex [lsort -real -command [list apply {{height a b} {
            expr {abs(([lindex $a 1] + [lindex $a 3]) / 2 - $height)
                  < abs(([lindex $b 1] + [lindex $b 3]) / 2 - $height) ? -1 : 1}
        }} $height] $straps] 0]
        lassign $nearest x0 y0 x1 y1
        add_tap $net $topmetal2 ${net_name}_west$index [list 0 $y0 $tap_length $y1]
        add_tap $net $topmetal2 ${net_name}_east$index \
            [list [expr {$die_width - $tap_length}] $y0 $die_width $y1]
        lappend tap_table "$net_name west [expr {($y0 + $y1) / 2}]" "$net_name east [expr {($y0 + $y1) / 2}]"
        incr index
    }

    set northmost [lindex [lsort -real -index 3 $straps] end]
    lassign $northmost x0 y0 x1 y1
    set middle [expr {$die_width / 2.0}]
    add_tap $net $topmetal2 ${net_name}_north \
        [list [expr {$middle - $tap_length / 2}] $y0 [expr {$middle + $tap_length / 2}] $y1]
    lappend tap_table "$net_name north $middle [expr {($y0 + $y1) / 2}]"
}
foreach line $tap_table {
    puts "supply tap: $line"
}
