# ============================================================================
# flow/spares.tcl
# Spare-cell clusters for metal-only changes
# ============================================================================

set previous_stage placed
source flow/load.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------
# Role, master, and the input pins that are tied low. Flip-flops take D
# low and RESET_B high, and join a scan chain.
set spare_gates {
    nand2_0 sg13g2_nand2_1  {A B}
    nand2_1 sg13g2_nand2_1  {A B}
    nor2_0  sg13g2_nor2_1   {A B}
    nor2_1  sg13g2_nor2_1   {A B}
    inv_0   sg13g2_inv_1    {A}
    inv_1   sg13g2_inv_1    {A}
    and2    sg13g2_and2_1   {A B}
    or2     sg13g2_or2_1    {A B}
    mux2    sg13g2_mux2_1   {A0 A1 S}
    xnor2   sg13g2_xnor2_1  {A B}
    a21oi   sg13g2_a21oi_1  {A1 A2 B1}
    o21ai   sg13g2_o21ai_1  {A1 A2 B1}
    buf     sg13g2_buf_8    {A}
}
set spare_flop        sg13g2_sdfrbpq_1
set spare_flop_count  2
set tie_low_cell      sg13g2_tielo
set tie_high_cell     sg13g2_tiehi
set tie_fanout        8

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] \
                   [microns [$core xMax]] [microns [$core yMax]]]

proc grow {box dx dy} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc inst_box {inst} {
    set box [$inst getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc is_physical {master} {
    expr {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]
          || $master eq "sg13g2_antennanp"}
}

# Obstacles are the macros with their halos: no wire crosses them, so
# distance is counted round them.
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [grow [inst_box $inst] $spare_obstacle_halo $spare_obstacle_halo]
    }
}

# Logic cells by location
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [microns [$box xCenter]]
    set y [microns [$box yCenter]]
    lappend logic [list $x $y [$inst getName]]
    set bin [expr {int($x / $spare_bin)}],[expr {int($y / $spare_bin)}]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[info exists occupancy($bin)]} {
        set occupancy($bin) [expr {$occupancy($bin) + $area}]
    } else {
        set occupancy($bin) $area
    }
}

# ----------------------------------------------------------------------------
# Keep-out zones
# ----------------------------------------------------------------------------
# Zones where no spare cell may stand: the obstacles, margins along the pin
# edges, and the level's own zones. The Berlekamp-Massey zone spans the
# central half of its cells in each direction.
lassign $core_box core_x0 core_y0 core_x1 core_y1
set block_box [$block getDieArea]
set die_x1 [microns [$block_box xMax]]
set die_y1 [microns [$block_box yMax]]
set zones $obstacles
foreach edge $spare_pin_edges {
    switch $edge {
        north { lappend zones [list 0 [expr {$die_y1 - $spare_edge_margin}] $die_x1 $die_y1] }
        south { lappend zones [list 0 0 $die_x1 $spare_edge_margin] }
        west  { lappend zones [list 0 0 $spare_edge_margin $die_y1] }
        east  { lappend zones [list [expr {$die_x1 - $spare_edge_margin}] 0 $die_x1 $die_y1] }
    }
}
# Placement blockages, full or partial, such as the strip sides that are
# kept sparse for the wires turning round the strips
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend zones [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# The channel west of the macros carries the clock trunk
if {$spare_west_channel} {
    set west_x  $core_x1
    set north_y $core_y0
    foreach box $obstacles {
        set west_x  [expr {min($west_x, [lindex $box 0])}]
        set north_y [expr {max($north_y, [lindex $box 3])}]
    }
    lappend zones [list $core_x0 $core_y0 $west_x $north_y]
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}

foreach pattern $spare_keepout_groups {
    set xs {}
    set ys {}
    foreach cell $logic {
        if {[string match $pattern [lindex $cell 2]]} {
            lappend xs [lindex $cell 0]
            lappend ys [lindex $cell 1]
        }
    }
    if {[llength $xs] == 0} {
        error "no cells match $pattern"
    }
    set box [list [percentile $xs 0.25] [percentile $ys 0.25] [percentile $xs 0.75] [percentile $ys 0.75]]
    puts "spares: keep-out of $pattern at [format {%.1f %.1f %.1f %.1f} {*}$box]"
    lappend zones $box
}

# A centre keeps the cluster's half size clear of every zone
proc is_clear {x y} {
    global zones spare_half_width spare_half_height
    foreach zone $zones {
        if {[inside $x $y [grow $zone $spare_half_width $spare_half_height]]} {
            return 0
        }
    }
    return 1
}

# A centre in a zone moves to the nearest clear point of the region it serves
proc clear_point {x y region} {
    global zones spare_half_width spare_half_height
    lassign $region rx0 ry0 rx1 ry1
    set candidates [list [list $x $y]]
    foreach zone $zones {
        lassign [grow $zone $spare_half_width $spare_half_height] zx0 zy0 zx1 zy1
        lappend candidates [list $zx0 $y] [list $zx1 $y] [list $x $zy0] [list $x $zy1]
        lappend candidates [list $zx0 $zy0] [list $zx0 $zy1] [list $zx1 $zy0] [list $zx1 $zy1]
    }
    set best {}
    set best_distance 1e30
    foreach point $candidates {
        lassign $point px py
        set px [expr {min(max($px, $rx0 + $spare_half_width), $rx1 - $spare_half_width)}]
        set py [expr {min(max($py, $ry0 + $spare_half_height), $ry1 - $spare_half_height)}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance && [is_clear $px $py]} {
            set best [list $px $py]
            set best_distance $distance
        }
    }
    return $best
}

# Among the clear points of a tile whose reach to every corner of the tile
# stays within the limit, the one with the least cell area round it, so
# that legalization moves few logic cells
proc sparse_point {tile region} {
    global spare_bin spare_half_width spare_half_height spare_reach_limit occupancy
    lassign $tile tx0 ty0 tx1 ty1
    lassign $region rx0 ry0 rx1 ry1
    set middle_x [expr {($tx0 + $tx1) / 2.0}]
    set middle_y [expr {($ty0 + $ty1) / 2.0}]
    set best {}
    set best_score 1e30
    for {set x [expr {max($tx0, $rx0 + $spare_half_width)}]} {$x <= min($tx1, $rx1 - $spare_half_width)} \
            {set x [expr {$x + $spare_bin}]} {
        for {set y [expr {max($ty0, $ry0 + $spare_half_height)}]} {$y <= min($ty1, $ry1 - $spare_half_height)} \
                {set y [expr {$y + $spare_bin}]} {
            set reach [expr {max(abs($x - $tx0), abs($x - $tx1)) + max(abs($y - $ty0), abs($y - $ty1))}]
            if {$reach > $spare_reach_limit} {
                continue
            }
            if {![is_clear $x $y]} {
                continue
            }
            set area 0.0
            for {set bx [expr {int(($x - $spare_half_width) / $spare_bin)}]} \
                    {$bx <= int(($x + $spare_half_width) / $spare_bin)} {incr bx} {
                for {set by [expr {int(($y - $spare_half_height) / $spare_bin)}]} \
                        {$by <= int(($y + $spare_half_height) / $spare_bin)} {incr by} {
                    if {[info exists occupancy($bx,$by)]} {
                        set area [expr {$area + $occupancy($bx,$by)}]
                    }
                }
            }
            set score [expr {$area + 0.01 * (abs($x - $middle_x) + abs($y - $middle_y))}]
            if {$score < $best_score} {
                set best [list $x $y]
                set best_score $score
            }
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Logic regions
# ----------------------------------------------------------------------------
# The core without the obstacles, cut into rectangles at every obstacle's
# south and north edge. Inside one rectangle the routed distance is the
# straight rectilinear one.
set cuts [list $core_y0 $core_y1]
foreach box $obstacles {
    foreach y [list [lindex $box 1] [lindex $box 3]] {
        if {$y > $core_y0 && $y < $core_y1} {
            lappend cuts $y
        }
    }
}
set cuts [lsort -real -unique $cuts]

set regions {}
foreach y0 [lrange $cuts 0 end-1] y1 [lrange $cuts 1 end] {
    set middle [expr {($y0 + $y1) / 2.0}]
    set blocked {}
    foreach box $obstacles {
        if {[lindex $box 1] < $middle && [lindex $box 3] > $middle} {
            lappend blocked [list [lindex $box 0] [lindex $box 2]]
        }
    }
    set x $core_x0
    foreach span [lsort -real -index 0 $blocked] {
        lassign $span bx0 bx1
        if {$bx0 > $x} {
            lappend regions [list $x $y0 $bx0 $y1]
        }
        set x [expr {max($x, $bx1)}]
    }
    if {$x < $core_x1} {
        lappend regions [list $x $y0 $core_x1 $y1]
    }
}

# ----------------------------------------------------------------------------
# Cluster centres
# ----------------------------------------------------------------------------
# Each region is tiled so that every point of a tile lies within the tile
# reach of its centre (half width plus half height), with the fewest tiles.
# A tile that holds logic gets a cluster. The tile reach leaves the rest of
# the 250 um for a centre moved out of a zone and for legalization.
# Tiles whose centres moved out of a zone, or a centroid and a tile, can
# meet at one point, and two clusters must not overlap
proc near_centre {point} {
    global centres spare_half_width spare_half_height
    foreach centre $centres {
        if {abs([lindex $centre 0] - [lindex $point 0]) < 2 * $spare_half_width
                && abs([lindex $centre 1] - [lindex $point 1]) < 2 * $spare_half_height} {
            return 1
        }
    }
    return 0
}

set centres {}
foreach region $regions {
    puts "spares: region [format {%.1f %.1f %.1f %.1f} {*}$region]"
    lassign $region x0 y0 x1 y1
    set width  [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {$width < $spare_min_region || $height < $spare_min_region} {
        continue
    }
    set best_count 0
    for {set rows 1} {$rows <= 20} {incr rows} {
        set tile_height [expr {$height / $rows}]
        if {$tile_height / 2.0 >= $spare_tile_reach} {
            continue
        }
        set columns [expr {int(ceil($width / (2.0 * ($spare_tile_reach - $tile_height / 2.0))))}]
        if {$best_count == 0 || $rows * $columns < $best_count} {
            set best_count [expr {$rows * $columns}]
            set best [list $rows $columns]
        }
    }
    lassign $best rows columns
    set tile_width  [expr {$width / $columns}]
    set tile_height [expr {$height / $rows}]
    set tiles {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend tiles [list [expr {$x0 + $column * $tile_width}] [expr {$y0 + $row * $tile_height}] \
                                [expr {$x0 + ($column + 1) * $tile_width}] [expr {$y0 + ($row + 1) * $tile_height}]]
        }
    }

    # A tile with no clear point in reach of its corners is halved along
    # its longer side, and each half gets its own cluster
    while {[llength $tiles] > 0} {
        set tile  [lindex $tiles 0]
        set tiles [lrange $tiles 1 end]
        lassign $tile tx0 ty0 tx1 ty1
        set count 0
        foreach cell $logic {
            if {[inside [lindex $cell 0] [lindex $cell 1] $tile]} {
                incr count
            }
        }
        if {$count == 0} {
            continue
        }
        set centre [sparse_point $tile $region]
        if {$centre eq "" && max($tx1 - $tx0, $ty1 - $ty0) > 2 * $spare_min_region} {
            if {$tx1 - $tx0 >= $ty1 - $ty0} {
                set middle [expr {($tx0 + $tx1) / 2.0}]
                lappend tiles [list $tx0 $ty0 $middle $ty1] [list $middle $ty0 $tx1 $ty1]
            } else {
                set middle [expr {($ty0 + $ty1) / 2.0}]
                lappend tiles [list $tx0 $ty0 $tx1 $middle] [list $tx0 $middle $tx1 $ty1]
            }
            continue
        }
        if {$centre eq ""} {
            set centre [clear_point [expr {($tx0 + $tx1) / 2.0}] [expr {($ty0 + $ty1) / 2.0}] $region]
        }
        if {$centre eq ""} {
            error "no clear point for the tile at [format {%.1f %.1f} {*}$tile]"
        }
        if {![near_centre $centre]} {
            lappend centres [list {*}$centre "tile of $count cells"]
        }
    }
}

# Centroids of the named control blocks
foreach {name patterns} $spare_centroids {
    set xs {}
    set ys {}
    foreach cell $logic {
        set taken 0
        foreach pattern $patterns {
            if {[string index $pattern 0] eq "-"} {
                if {[string match [string range $pattern 1 end] [lindex $cell 2]]} {
                    set taken 0
                }
            } elseif {[string match $pattern [lindex $cell 2]]} {
                set taken 1
            }
        }
        if {$taken} {
            lappend xs [lindex $cell 0]
            lappend ys [lindex $cell 1]
        }
    }
    if {[llength $xs] == 0} {
        error "no cells for the centroid of $name"
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set region {}
    foreach candidate $regions {
        if {[inside $x $y $candidate]} {
            set region $candidate
        }
    }
    if {$region eq ""} {
        set region $core_box
    }
    set window [list [expr {$x - $spare_centroid_window}] [expr {$y - $spare_centroid_window}] \
                     [expr {$x + $spare_centroid_window}] [expr {$y + $spare_centroid_window}]]
    set centre [sparse_point $window $region]
    if {$centre eq ""} {
        set centre [clear_point $x $y $region]
    }
    if {$centre eq ""} {
        error "no clear point for the centroid of $name"
    }
    if {[near_centre $centre]} {
        puts "spares: the centroid of $name is served by a cluster beside it"
    } else {
        lappend centres [list {*}$centre "centroid of $name, [llength $xs] cells"]
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from its scan input through the SCD pins. A spare
# flip-flop goes in ahead of the nearest chain flip-flop whose predecessor
# is a flip-flop or the scan input outside any sample segment, in a chain
# with room.
set segment_members [dict create]
if {[info exists scan_segment_ports]} {
    foreach inst [port_registers $scan_segment_ports] {
        dict set segment_members $inst 1
    }
}

# Repair may have put buffers or inverter pairs between a flip-flop and
# the next SCD
proc scan_reader {net} {
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match *dllrq* $master])} {
                return $iterm
            }
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return "NULL"
}

set chain_of   [dict create]
set chain_size [dict create]
set entries    {}
foreach {scan_in scan_out} $scan_chains {
    set net [[$block findBTerm $scan_in] getNet]
    set previous_free 1
    set size 0
    while {1} {
        set iterm [scan_reader $net]
        if {$iterm eq "NULL"} {
            break
        }
        set inst [$iterm getInst]
        set member [dict exists $segment_members $inst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            incr size
            dict set chain_of $inst $scan_in
            if {$previous_free && !$member} {
                set box [$inst getBBox]
                lappend entries [list [microns [$box xCenter]] [microns [$box yCenter]] $inst]
            }
        }
        set previous_free [expr {!$member && [[$iterm getMTerm] getName] eq "SCD"}]
        set net [[$inst findITerm Q] getNet]
    }
    dict set chain_size $scan_in $size
    puts "spares: chain $scan_in holds $size flip-flops"
}

proc nearest_entry {x y} {
    global entries chain_of chain_size spare_chain_limit
    set best "NULL"
    set best_distance 1e30
    foreach entry $entries {
        lassign $entry ex ey inst
        set chain [dict get $chain_of $inst]
        if {[dict get $chain_size $chain] >= $spare_chain_limit} {
            continue
        }
        set distance [expr {abs($ex - $x) + abs($ey - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no chain has room for a spare flip-flop"
    }
    return $best
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
set clock_net [[$block findBTerm $spare_clock] getNet]
set row_height [dbu $spare_row_height]
set site       [dbu $track_x_pitch]

# Each tie low takes the next pin until it drives its fanout limit
proc tie_low {iterm} {
    global load low_nets tie_fanout
    $iterm connect [lindex $low_nets [expr {$load / $tie_fanout}]]
    incr load
}

proc new_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

foreach row [$block getRows] {
    set box [$row getBBox]
    set row_orient([$box yMin]) [$row getOrient]
    lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
}

proc place_cell {inst x y} {
    global site row_height core row_orient row_spans
    set column [expr {round(($x - [$core xMin]) / double($site))}]
    set row    [expr {round(($y - [$core yMin]) / double($row_height))}]
    set y [expr {[$core yMin] + $row * $row_height}]
    if {![info exists row_orient($y)]} {
        error "no row at [microns $y] um for [$inst getName]"
    }
    set x [expr {[$core xMin] + $column * $site}]
    set inside 0
    foreach span $row_spans($y) {
        if {$x >= [lindex $span 0] && $x + [[$inst getMaster] getWidth] <= [lindex $span 1]} {
            set inside 1
        }
    }
    if {!$inside} {
        error "[$inst getName] at [microns $x] [microns $y] um lies outside every row"
    }
    $inst setOrient $row_orient($y)
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# Every gate input and flip-flop D is tied low, at most tie_fanout a tie
set tied_low $spare_flop_count
foreach {role master pins} $spare_gates {
    incr tied_low [llength $pins]
}
set low_ties [expr {($tied_low + $tie_fanout - 1) / $tie_fanout}]

set cluster 0
foreach centre $centres {
    lassign $centre cx cy reason
    set prefix spare_$cluster
    set ties {}
    set flops {}
    set gates {}

    # Tie cells
    set low_nets {}
    for {set index 0} {$index < $low_ties} {incr index} {
        set tie [odb::dbInst_create $block [$db findMaster $tie_low_cell] ${prefix}_tielo_$index]
        set net [new_net ${prefix}_low_$index]
        [$tie findITerm L_LO] connect $net
        $tie setDoNotTouch 1
        lappend low_nets $net
        lappend ties $tie
    }
    set high_tie [odb::dbInst_create $block [$db findMaster $tie_high_cell] ${prefix}_tiehi_0]
    set high_net [new_net ${prefix}_high]
    [$high_tie findITerm L_HI] connect $high_net
    $high_tie setDoNotTouch 1
    lappend ties $high_tie

    set load 0

    # Flip-flops
    for {set index 0} {$index < $spare_flop_count} {incr index} {
        set flop [odb::dbInst_create $block [$db findMaster $spare_flop] ${prefix}_ff_$index]
        tie_low [$flop findITerm D]
        [$flop findITerm RESET_B] connect $high_net
        [$flop findITerm CLK] connect $clock_net

        set next [nearest_entry $cx $cy]
        set data [$next findITerm SCD]
        set previous_net [$data getNet]
        [$flop findITerm SCD] connect $previous_net
        [$flop findITerm SCE] connect [[$next findITerm SCE] getNet]
        set q_net [new_net ${prefix}_ff_${index}_q]
        [$flop findITerm Q] connect $q_net
        $data disconnect
        $data connect $q_net

        set chain [dict get $chain_of $next]
        dict set chain_of $flop $chain
        dict incr chain_size $chain
        lappend flops $flop
    }

    # Gates, outputs open
    foreach {role master pins} $spare_gates {
        set gate [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
        foreach pin $pins {
            tie_low [$gate findITerm $pin]
        }
        $gate setDoNotTouch 1
        lappend gates $gate
    }
    foreach net [concat $low_nets [list $high_net]] {
        $net setDoNotTouch 1
    }

    # Two rows round the centre, flip-flops first
    set cells [concat $flops $gates $ties]
    set total 0
    foreach inst $cells {
        incr total [[$inst getMaster] getWidth]
    }
    set half [expr {$total / 2}]
    set x [expr {[dbu $cx] - $half / 2}]
    set start $x
    set y [expr {[dbu $cy]}]
    set placed 0
    foreach inst $cells {
        if {$placed >= $half && $y == [dbu $cy]} {
            set x $start
            set y [expr {[dbu $cy] - $row_height}]
        }
        place_cell $inst $x $y
        incr x [[$inst getMaster] getWidth]
        incr placed [[$inst getMaster] getWidth]
    }

    puts [format "spares: cluster %d at %.1f %.1f, %s, %d cells" $cluster $cx $cy $reason [llength $cells]]
    incr cluster
}

foreach chain [dict keys $chain_size] {
    puts "spares: chain $chain holds [dict get $chain_size $chain] flip-flops with spares"
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# The clusters keep their two rows, and the design is legalized round them
# here and in every later stage, so they stay firm
detailed_placement
check_placement

set spare_area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
puts [format "spares: %d clusters, %.0f um2" $cluster $spare_area]
report_design_area

save_stage spares
write_verilog $build/spares.v
