# ============================================================================
# flow/dfr_link/floorplan.tcl
# Partition SRAM strips and pins
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM strips
# ----------------------------------------------------------------------------
set sram [[ord::get_db] findMaster $sram_master]
set sram_width  [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set sram_x      [expr {$core_x1 - $sram_width}]

set strip_y $core_y0
foreach {path orient} $sram_strips band [list $lane_band $deskew_band $decoder_band $codeword_band] {
    set strip_y [expr {$strip_y + $band}]
    set inst [find_macro $path]
    place_macro -macro_name [$inst getName] -location [list $sram_x $strip_y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set strip_y [expr {$strip_y + $sram_height}]
}

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# ----------------------------------------------------------------------------
# Strip sides
# ----------------------------------------------------------------------------
# Every wire between a band and the logic column turns round a west corner
# of an SRAM strip, and the column's own north-south wires pass along the
# strips' west sides. Cells beside each strip, from below its south corner to
# above its north corner, are held to a partial density so that their pins
# leave room for those wires.
set strip_y $core_y0
foreach band [list $lane_band $deskew_band $decoder_band $codeword_band] {
    set strip_y [expr {$strip_y + $band}]
    create_blockage -max_density $strip_side_density -region [list \
        [expr {$sram_x - $sram_halo - $strip_side_width}] [expr {$strip_y - $strip_side_reach}] \
        [expr {$sram_x + $strip_side_width}] [expr {$strip_y + $sram_height + $strip_side_reach}]]
    set strip_y [expr {$strip_y + $sram_height}]
}

# ----------------------------------------------------------------------------
# East margin
# ----------------------------------------------------------------------------
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create [ord::get_db_block] [[[ord::get_db] getTech] findLayer $layer] \
        [dbu $core_x1] 0 [dbu $die_width] [dbu $die_height]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
if {$clock_pin_x > $sram_x - $sram_halo} {
    error "clock pin at $clock_pin_x um stands over an SRAM strip"
}
place_pin -pin_name $clock_pin -layer $pin_layer -location [list $clock_pin_x $die_height] \
    -force_to_die_boundary

set taken [list $clock_pin]
foreach {edge spans} [list south $south_pins north $north_pins] {
    foreach {prefix x0 x1} $spans {
        set ports [ports_with_prefix $prefix $taken]
        if {[llength $ports] == 0} {
            error "no port starts with $prefix"
        }
        place_edge_pins $ports $edge $x0 $x1 $pin_layer
        lappend taken {*}$ports
    }
}

set unplaced [ports_with_prefix "" $taken]
if {[llength $unplaced] > 0} {
    error "ports without a side: $unplaced"
}
