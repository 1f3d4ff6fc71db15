# ============================================================================
# flow/floorplan.tcl
# Outline, rows, tracks, macros and pins
# ============================================================================

source flow/load.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $level

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------
# The top's core holds the partitions in a row, their channels and the band.
if {$level eq "dfr_top"} {
    set link [[ord::get_db] findMaster dfr_link]
    set link_width  [microns [$link getWidth]]
    set link_height [microns [$link getHeight]]
    set core_width  [expr {$west_channel + 4 * $link_width + 3 * $link_channel + $east_channel}]
    set core_height [expr {$lane_strip + $link_height + $band_height}]
}

# Margins are whole sites and whole rows, so that rows and tracks start on
# the die's grid.
set die_width  [expr {$core_margin_west + $core_width + $core_margin_east}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_x0    $core_margin_west
set core_y0    $core_margin_y
set core_x1    [expr {$core_margin_west + $core_width}]
set core_y1    [expr {$core_margin_y + $core_height}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# The kit's own Metal1 to Metal5 pitches miss the cells' pin grid. These
# pitches follow the site (0.48) and the row (9 x 0.42).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Macros and pins
# ----------------------------------------------------------------------------
source flow/$level/floorplan.tcl

save_stage floorplan
