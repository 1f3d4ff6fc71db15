# ============================================================================
# flow/dfr_link/clock_tree.tcl
# Partition clock tree from the north pin
# ============================================================================

# One tree from the clock pin reaches every register, clock gate and SRAM
# clock pin. The SRAMs take no tree of their own, so that their capture
# registers and read data share the registers' latency.
set clock_tree_options [list \
    -buf_list                     $clock_buffers \
    -root_buf                     $clock_root_buffer \
    -sink_clustering_size         $clock_cluster_size]
source_hook clock_tree

# ----------------------------------------------------------------------------
# Spare flip-flops
# ----------------------------------------------------------------------------
# Built with the spare flip-flops as sinks, the tree took one level more for
# every register (latency 1.39 to 1.68 ns against 1.13 to 1.43 ns without
# them), because each pair stands alone at a cluster centre, and the leaves
# near them are full. They are taken off the clock while the tree is built.
# Each pair then gets a leaf buffer of its own, a copy of the nearest leaf's
# buffer on the same parent net, so it sits at the leaves' depth.
set block [ord::get_db_block]
set spare_pairs [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_ff_\d+$} [$inst getName] -> cluster]} {
        [$inst findITerm CLK] disconnect
        dict lappend spare_pairs $cluster $inst
    }
}

clock_tree_synthesis {*}$clock_tree_options

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc on_ungated_clock {net} {
    global spare_clock clock_gate_cells
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $spare_clock} {
                return 1
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || [[$driver getMaster] getName] in $clock_gate_cells} {
            return 0
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Only leaves that clock registers alone are copied. A leaf before clock
# gates, buffers or SRAMs is balanced earlier by the delay behind it, and a
# copy of it clocked the spare flip-flops up to 0.6 ns before every
# register, which set the flat skew.
proc clocks_registers_only {net} {
    global clock_gate_cells clock_buffers
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master getName] in $clock_gate_cells
                || [$master getName] in $clock_buffers} {
            return 0
        }
    }
    return 1
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && [on_ungated_clock $net] && [clocks_registers_only $net]} {
        lappend leaves $inst
    }
}

dict for {cluster flops} $spare_pairs {
    lassign [[lindex $flops 0] getLocation] fx fy
    set best "NULL"
    set best_distance 0
    foreach leaf $leaves {
        set parent [[$leaf findITerm A] getNet]
        if {[input_count $parent] >= $clock_cluster_size} {
            continue
        }
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no clock leaf's parent has room for the spares of cluster $cluster"
    }
    set name clkbuf_spare_$cluster
    set buffer [odb::dbInst_create $block [$best getMaster] $name]
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block clknet_spare_$cluster]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach flop $flops {
        [$flop findITerm CLK] connect $net
    }
    $buffer setLocation $fx $fy
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts [format "spares of cluster %s on %s, a copy of %s %.1f um away" $cluster $name \
        [$best getName] [microns $best_distance]]
}
detailed_placement
