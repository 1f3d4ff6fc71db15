# ============================================================================
# flow/dfr_top/antennas.tcl
# Diodes at the partitions' pins
# ============================================================================

# The partition view has no diffusion behind its pins, so a long top wire to
# a partition input, or from a partition output to a top gate, can break the
# antenna rule in the GDS while the router's own check passes. Each such
# pin gets a diode before global routing, beside the pin that it protects.
# Lane inputs are left out: their top wire is the 30 um from the die edge,
# and no row lies under the partitions.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0

proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master antenna_diode_$diodes]
    $diode setLocation [dbu $x] [dbu $y]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}

set band_y0 [microns [[[$block findInst [lindex $partitions 0]] getBBox] yMax]]
foreach name $partitions {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$iterm getBBox]
        set y [microns [$box yCenter]]
        if {$y < $band_y0 - 1.0} {
            continue
        }
        set x [microns [$box xCenter]]
        if {[$iterm isInputSignal]} {
            add_diode $net $x [expr {$band_y0 + $partition_halo}]
        } else {
            foreach load [$net getITerms] {
                if {[$load getInst] ne [$iterm getInst] && [$load isInputSignal]} {
                    set load_box [[$load getInst] getBBox]
                    add_diode $net [microns [$load_box xMin]] [microns [$load_box yMin]]
                }
            }
        }
    }
}
puts "antenna diodes at partition pins: $diodes"

global_connect
detailed_placement
