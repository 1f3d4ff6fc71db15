# ============================================================================
# flow/common.tcl
# Helpers shared by the layout stages
# ============================================================================

# ----------------------------------------------------------------------------
# Kit values
# ----------------------------------------------------------------------------
set sram_master   RM_IHPSG13_2P_256x32_c2_bm_bist
set site_width    0.48
set row_height    3.78
set track_x_pitch 0.48
set track_y_pitch 0.42

# Flip-flops and their scan twins. Every IHP flip-flop has a reset pin.
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# ----------------------------------------------------------------------------
# Lookup
# ----------------------------------------------------------------------------

# Synthesis may flatten with '.' or keep '/' between levels, so an
# instance path such as u_deskew/u_ram0 is matched with either separator.
proc find_instances {path} {
    set pattern [string map {/ ?} $path]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match $pattern $name] || [string match $pattern?* $name]} {
            lappend found $inst
        }
    }
    return $found
}

proc find_macro {path} {
    global sram_master
    set found {}
    foreach inst [find_instances $path] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $sram_master under $path, found [llength $found]"
    }
    return [lindex $found 0]
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
proc save_stage {name} {
    global build
    write_db  $build/$name.odb
    write_def $build/$name.def
}
