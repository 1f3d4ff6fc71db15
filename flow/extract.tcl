# ============================================================================
# flow/extract.tcl
# Extraction as sign-off reads it, per corner
# ============================================================================

# ----------------------------------------------------------------------------
# Cut resistances
# ----------------------------------------------------------------------------
# Extraction takes a via's resistance from its cut layer in the database.
# setRC.tcl, which load.tcl sources, sets Via1 to Via4 to 2 ohm a cut and
# the top vias to 0.4 and 0.22 ohm, a tenth of the technology LEF's values,
# which sign-off extracts with. The top's port paths then read up to 0.23 ns
# apart from sign-off. The LEF's values stay in the database after this, so
# that later extractions in the session take them too.
set tech [ord::get_db_tech]
set cut_resistances {}
set layer {}
set channel [open $::env(TECH_LEF)]
while {[gets $channel line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer [$tech findLayer $name]
    } elseif {[regexp {^END\s} $line]} {
        set layer {}
    } elseif {$layer ni {{} NULL} && [$layer getType] eq "CUT"
              && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        $layer setResistance $ohms
        dict set cut_resistances [$layer getName] $ohms
    }
}
close $channel

# Every cut layer found
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT" && ![dict exists $cut_resistances [$layer getName]]} {
        error "extract: $::env(TECH_LEF) gives cut layer [$layer getName] no resistance"
    }
}
puts "extract: cut resistances $cut_resistances"

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# One extraction for all corners
if {![info exists spef_stem]} {
    set spef_stem $build/extracted
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef ${spef_stem}_nominal.spef

# Corner of each scene, by its name
set scene_corners {}
foreach scene [get_scenes] {
    set scene_corner $corner
    regexp {_(slow|typ|fast)$} [get_name $scene] -> scene_corner
    dict set scene_corners [get_name $scene] $scene_corner
}

# Corner files by sign-off's factors
array set capacitance_scale {slow 1.12 typ 1.00 fast 0.88}
foreach spef_corner [lsort -unique [dict values $scene_corners]] {
    exec python3 flow/spef_scale.py --factor $capacitance_scale($spef_corner) \
        ${spef_stem}_nominal.spef ${spef_stem}_$spef_corner.spef
}
file delete ${spef_stem}_nominal.spef

# ----------------------------------------------------------------------------
# Parasitics per scene
# ----------------------------------------------------------------------------
# A budget from the mean clock arrival takes its reference pin when the
# constraints are read, on the parasitics then loaded, and a load set after
# that reaches the timer only with the next read_spef. So the parasitics are
# read, then the constraints, then the parasitics again, as at sign-off.
proc read_scene_parasitics {} {
    global scene_corners spef_stem
    dict for {scene scene_corner} $scene_corners {
        read_spef -corner $scene ${spef_stem}_$scene_corner.spef
    }
}
read_scene_parasitics
read_mode_constraints
read_scene_parasitics
