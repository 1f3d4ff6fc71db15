# ============================================================================
# flow/scan.tcl
# Swap flip-flops for scan flip-flops
# ============================================================================

set previous_stage floorplan
source flow/load.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
set enable_port [$block findBTerm $scan_enable]
if {$enable_port eq "NULL"} {
    error "no port $scan_enable"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# OpenROAD's scan_replace crashes on this kit once the grid is built, and
# swapMaster refuses a master with more pins. Each flip-flop is therefore
# rebuilt under its own name on the scan master, with every net kept. The
# scan data pin stays open until the chains are stitched after placement.
proc rebuild_as_scan {inst twin enable_net} {
    set block [ord::get_db_block]
    set name  [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set master [[ord::get_db] findMaster $twin]
    set scan_inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
}

proc excluded {name} {
    global scan_exclude
    foreach path $scan_exclude {
        if {[llength [find_instances $path]] > 0 && [string match [string map {/ ?} $path]?* $name]} {
            return 1
        }
    }
    return 0
}

array set twin_of $scan_twins
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists twin_of($master)]} {
        continue
    }
    if {[excluded [$inst getName]]} {
        lappend kept [$inst getName]
        continue
    }
    rebuild_as_scan $inst $twin_of($master) $enable_net
    incr swapped
}

# ----------------------------------------------------------------------------
# Left behind
# ----------------------------------------------------------------------------
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(df|dl[hl])} $master]} {
        if {[lsearch -exact $kept [$inst getName]] < 0} {
            lappend plain "[$inst getName] ($master)"
        }
    }
}
if {[llength $plain] > 0} {
    error "storage cells without a scan twin: [join [lrange $plain 0 9] {, }]"
}
puts "scan: $swapped flip-flops swapped, [llength $kept] left plain under $scan_exclude"

save_stage scan
