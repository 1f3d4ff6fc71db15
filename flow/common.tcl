# ============================================================================
# flow/common.tcl
# Lookups and procedures common to the layout stages
# ============================================================================

# ----------------------------------------------------------------------------
# Kit values
# ----------------------------------------------------------------------------
set sram_master   RM_IHPSG13_2P_256x32_c2_bm_bist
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
# Pins
# ----------------------------------------------------------------------------
proc ports_with_prefix {prefix taken} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $prefix* $name] && [lsearch -exact $taken $name] < 0 \
                && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
            lappend found $name
        }
    }
    return [lsort -dictionary $found]
}

# Spreads the ports evenly over a span of one edge, in bit order west to
# east or south to north.
proc place_edge_pins {ports edge start end layer} {
    global die_width die_height pin_spacing
    set count [llength $ports]
    set step  [expr {($end - $start) / double($count)}]
    if {$step < $pin_spacing} {
        error "$count pins do not fit between $start and $end um"
    }
    set index 0
    foreach name $ports {
        set along [expr {$start + ($index + 0.5) * $step}]
        switch $edge {
            north { set location [list $along $die_height] }
            south { set location [list $along 0] }
            west  { set location [list 0 $along] }
            east  { set location [list $die_width $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# ----------------------------------------------------------------------------
# Repair constraints
# ----------------------------------------------------------------------------
# Setup repair can take a larger outside delay on some ports than the
# constraints give (repair_output_delays and repair_input_delays: pattern,
# clock, delay, and the reference, pin or mean), to keep room for the
# difference between the router's extraction and sign-off's. The mode's own
# constraints are read again before anything else is timed.
proc tighten_ports {} {
    global timing_modes
    foreach mode $timing_modes {
        set_mode $mode
        foreach {name command} {repair_output_delays set_output_delay repair_input_delays set_input_delay} {
            if {![info exists ::$name]} {
                continue
            }
            foreach {pattern clock delay reference} [set ::$name] {
                if {[llength [get_clocks -quiet $clock]] == 0} {
                    continue
                }
                set outside [list -clock $clock]
                if {$reference eq "mean"} {
                    set outside [at_mean_arrival $clock]
                }
                $command {*}$outside -max $delay [get_ports $pattern]
            }
        }
    }
    set_mode [lindex $timing_modes 0]
}

proc read_mode_constraints {} {
    global timing_modes
    foreach mode $timing_modes {
        read_sdc -mode $mode $::env(SDC_[string toupper $mode])
        if {[info exists ::sram_hold_uncertainty]} {
            set_mode $mode
            set_clock_uncertainty -hold $::sram_hold_uncertainty [sram_clock_pins]
        }
    }
    set_mode [lindex $timing_modes 0]
}

proc sram_clock_pins {} {
    global sram_master
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            foreach pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
                lappend pins [get_pins [$inst getName]/$pin]
            }
        }
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Tool hooks
# ----------------------------------------------------------------------------
# Options that only the router knows stay in its own folder (PNR_HOOKS), one
# file a step. A step runs without them when the folder has no such file.
proc source_hook {name} {
    if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(PNR_HOOKS)/$name.tcl]
    }
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
proc save_stage {name} {
    global build
    write_db  $build/$name.odb
    write_def $build/$name.def
}
