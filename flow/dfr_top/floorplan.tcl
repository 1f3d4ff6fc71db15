# ============================================================================
# flow/dfr_top/floorplan.tcl
# Partition row and top pins
# ============================================================================

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set link_x [expr {$core_x0 + $west_channel}]
foreach name $partitions {
    place_macro -macro_name $name -location [list $link_x [expr {$core_y0 + $lane_strip}]] \
        -orientation R0 -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    set link_x [expr {$link_x + $link_width + $link_channel}]
}

cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Each lane pin stands straight under the partition pin that it feeds.
set taken {}
for {set lane 0} {$lane < 8} {incr lane} {
    set link [[ord::get_db_block] findInst u_link[expr {$lane / 2}]]
    foreach name [ports_with_prefix lane${lane}_data $taken] {
        regexp {\[([0-9]+)\]} $name -> bit
        set target [$link findITerm lane[expr {$lane % 2}]_data\[$bit\]]
        set x [microns [[$target getBBox] xCenter]]
        place_pin -pin_name $name -layer $pin_layer_ns -location [list $x 0] -force_to_die_boundary
        lappend taken $name
    }
}

# ----------------------------------------------------------------------------
# Clocks and west edge
# ----------------------------------------------------------------------------
foreach {name y} $clock_pins {
    place_pin -pin_name $name -layer $pin_layer_west -location [list 0 $y] -force_to_die_boundary
    lappend taken $name
}

set west_ports {}
foreach prefix $west_pins {
    set ports [ports_with_prefix $prefix [concat $taken $west_ports]]
    if {[llength $ports] == 0} {
        error "no port starts with $prefix"
    }
    lappend west_ports {*}$ports
}
set band_y0 [expr {$core_y0 + $lane_strip + $link_height}]
place_edge_pins $west_ports west $band_y0 $core_y1 $pin_layer_west
lappend taken {*}$west_ports

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------
set flag_span [expr {10 * $pin_spacing * [llength $north_flags]}]
set sample_ports [ports_with_prefix sample_data $taken]
place_edge_pins $sample_ports north $core_x0 [expr {$core_x1 - $flag_span}] $pin_layer_ns
place_edge_pins $north_flags north [expr {$core_x1 - $flag_span}] $core_x1 $pin_layer_ns
lappend taken {*}$sample_ports {*}$north_flags

set unplaced [ports_with_prefix "" $taken]
if {[llength $unplaced] > 0} {
    error "ports without a side: $unplaced"
}
