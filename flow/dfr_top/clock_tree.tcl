# ============================================================================
# flow/dfr_top/clock_tree.tcl
# Core clock trunk, band tree and AXI clock trunk
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------
# One repeater of the given cell, placed at a point and driven by a net.
# Returns the net that it drives.
proc tree_repeater {name cell net point} {
    make_instance $name $cell
    place_inst -name $name -location $point
    make_net ${name}_net
    connect_pin $net $name/A
    foreach mterm [[[ord::get_db] findMaster $cell] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            connect_pin ${name}_net $name/[$mterm getName]
        }
    }
    set_dont_touch $name

    # Marked as a clock net, the run is priced on the clock layer's wire
    # values before routing, not on the signal layers'.
    [[ord::get_db_block] findNet ${name}_net] setSigType CLOCK
    return ${name}_net
}

proc run_stages {from to} {
    global tree_step
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    return [expr {max(1, int(ceil($length / $tree_step)))}]
}

# Inverters spaced evenly along a straight run, the last one at its end.
# Returns the net at the far end.
proc repeater_run {name net from to} {
    global tree_inverter_cell
    lassign $from x0 y0
    lassign $to x1 y1
    set count [run_stages $from $to]
    for {set step 1} {$step <= $count} {incr step} {
        set share [expr {double($step) / $count}]
        set point [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
        set net [tree_repeater ${name}_$step $tree_inverter_cell $net $point]
    }
    return $net
}

# The repeater beside a clock port inverts only where the runs behind it
# have an odd number of stages, so that every leaf keeps the port's polarity.
proc port_repeater_cell {stages} {
    global tree_inverter_cell tree_buffer_cell
    if {$stages % 2 == 1} {
        return $tree_inverter_cell
    }
    return $tree_buffer_cell
}

# Every pin on a clock port's net is a load, because the port drives it.
proc port_loads {port} {
    return [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
set link_pins {}
foreach name $partitions {
    set box [[[$block findInst $name] findITerm clk] getBBox]
    lappend link_pins [list [microns [$box xCenter]] [microns [$box yMax]]]
}
set tree_y [expr {[lindex $link_pins 0 1] + $tree_height}]
set pin_x  [lmap pin $link_pins {lindex $pin 0}]

set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_y   [microns [$clock_pin yCenter]]
set axi_pin   [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set axi_y     [microns [$axi_pin yCenter]]

# ----------------------------------------------------------------------------
# Sample gates
# ----------------------------------------------------------------------------
# Placement puts each slice's sample clock gate by its enable logic, up to
# 1.7 mm from the sample registers along the north edge. The gate moves to
# the middle of its registers, so that the tree behind it is short and it
# joins the branch of the link below them. Legalization follows the tree.
foreach register [port_registers sample_*] {
    set driver [[[$register findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [lsearch -exact $clock_gate_cells [[[$driver getInst] getMaster] getName]] >= 0} {
        set sample_gates([[$driver getInst] getName]) [$driver getInst]
    }
}
foreach name [array names sample_gates] {
    set gate $sample_gates($name)
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + [microns [$box xCenter]]}]
            set y [expr {$y + [microns [$box yCenter]]}]
            incr count
        }
    }
    place_inst -name $name -location [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ----------------------------------------------------------------------------
# Core clock loads by branch
# ----------------------------------------------------------------------------
# Each load joins the branch of the partition below it, so that every slice
# of the band shares its partition's branch. Loads west of link 0 or east of
# link 3 take the outer branches.
set core_loads [port_loads clk]
foreach iterm $core_loads {
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Core trunk and band tree
# ----------------------------------------------------------------------------
# The trunk climbs the west channel and runs east in the band to the middle
# of the four partition pins. From there a balanced tree of equal runs
# (middle to pair, pair to pin) reaches one leaf repeater over each
# partition pin.
set root_x [expr {([lindex $pin_x 0] + [lindex $pin_x 3]) / 2.0}]
set west_x [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2.0}]
set east_x [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2.0}]

# Every leaf lies the same number of stages from the port, because the
# band tree is balanced. The port's own driver sees one repeater beside the
# pin, not the trunk.
set stages [expr {[run_stages [list $trunk_x $clock_y] [list $trunk_x $tree_y]] \
                + [run_stages [list $trunk_x $tree_y] [list $root_x $tree_y]]}]
foreach {side_x pin} [list $west_x [lindex $pin_x 0] $east_x [lindex $pin_x 3]] {
    set leaf_stages [expr {$stages + [run_stages [list $root_x $tree_y] [list $side_x $tree_y]] \
                         + [run_stages [list $side_x $tree_y] [list $pin $tree_y]]}]
    if {[info exists path_stages] && $leaf_stages != $path_stages} {
        error "clock leaves lie $path_stages and $leaf_stages stages from the port"
    }
    set path_stages $leaf_stages
}

set net [[[$block findBTerm clk] getNet] getName]
set net [tree_repeater clk_port [port_repeater_cell $path_stages] $net [list $trunk_x $clock_y]]
set net [repeater_run clk_trunk_up $net [list $trunk_x $clock_y] [list $trunk_x $tree_y]]
set net [repeater_run clk_trunk_east $net [list $trunk_x $tree_y] [list $root_x $tree_y]]

set leaf_nets {}
foreach {side side_x pins} [list west $west_x [lrange $pin_x 0 1] east $east_x [lrange $pin_x 2 3]] {
    set pair_net [repeater_run clk_band_$side $net [list $root_x $tree_y] [list $side_x $tree_y]]
    foreach x $pins {
        set link [llength $leaf_nets]
        lappend leaf_nets [repeater_run clk_band_link$link $pair_net [list $side_x $tree_y] [list $x $tree_y]]
    }
}

foreach iterm $core_loads {
    set inst [$iterm getInst]
    set x [microns [[$inst getBBox] xCenter]]
    set branch 0
    foreach edge [lrange $pin_x 0 2] next [lrange $pin_x 1 3] {
        if {$x > ($edge + $next) / 2.0} {
            incr branch
        }
    }
    $iterm connect [$block findNet [lindex $leaf_nets $branch]]
}

# ----------------------------------------------------------------------------
# AXI clock trunk
# ----------------------------------------------------------------------------
# The AXI registers stand at the west end of the band. The trunk follows the
# core trunk up the channel, and a delay line at the port (below) brings
# their latency to that of the core registers.
set axi_loads [port_loads axi_clk]
set axi_x 0.0
foreach iterm $axi_loads {
    set axi_x [expr {$axi_x + [microns [[[$iterm getInst] getBBox] xCenter]]}]
    $iterm disconnect
}
set axi_x [expr {$axi_x / max(1, [llength $axi_loads])}]

set axi_trunk_x [expr {$trunk_x + $axi_offset}]
set axi_root [[[$block findBTerm axi_clk] getNet] getName]
set axi_stages [expr {[run_stages [list $axi_trunk_x $axi_y] [list $axi_trunk_x $tree_y]] \
                    + [run_stages [list $axi_trunk_x $tree_y] [list $axi_x $tree_y]]}]
set net [tree_repeater axi_clk_port [port_repeater_cell $axi_stages] $axi_root [list $axi_trunk_x $axi_y]]
set net [repeater_run axi_clk_trunk_up $net [list $axi_trunk_x $axi_y] [list $axi_trunk_x $tree_y]]
set axi_leaf [repeater_run axi_clk_trunk_east $net [list $axi_trunk_x $tree_y] [list $axi_x $tree_y]]
foreach iterm $axi_loads {
    $iterm connect [$block findNet $axi_leaf]
}

# ----------------------------------------------------------------------------
# Partition pin branch
# ----------------------------------------------------------------------------
# Each partition's clock pin hangs on its own inverter, driven from the net
# ahead of its link's leaf repeater and placed over the pin. The tree
# builder would otherwise balance the band's registers to the partition's
# insertion delay (1.44 ns at its latest register) and add stages above
# the pin. The partition's registers then come about 0.3 ns sooner, and the
# band's registers at their own tree's delay, which keeps every register
# within the skew limit of the early sample branch.
foreach name $partitions link_net $leaf_nets {
    set iterm [[$block findInst $name] findITerm clk]
    set leaf_repeater [[[$block findNet $link_net] getFirstOutput] getInst]
    set ahead [[[$leaf_repeater findITerm A] getNet] getName]
    set box [$iterm getBBox]
    $iterm disconnect
    set net [tree_repeater clk_pin_${name} $partition_pin_cell $ahead \
        [list [expr {[microns [$box xCenter]] + $pin_repeater_offset}] $tree_y]]
    $iterm connect [$block findNet $net]
}

# ----------------------------------------------------------------------------
# Sample branch
# ----------------------------------------------------------------------------
# The sample bus counts its budget from the clk pin, so its registers are
# clocked early. Each slice's sample clock gate, and any sample register on
# the plain clock, moves to a branch inverter driven from the net ahead of
# its link's leaf repeater, which keeps the leaf's polarity and skips the
# balancing stages that the tree builder adds below the leaf.
set branch_loads [dict create]
foreach register [port_registers sample_*] {
    set clock_net [[$register findITerm CLK] getNet]
    set load [$register findITerm CLK]
    foreach iterm [$clock_net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && [lsearch -exact $clock_gate_cells [$master getName]] >= 0} {
            set load [[$iterm getInst] findITerm CLK]
        }
    }
    set leaf [lsearch -exact $leaf_nets [[$load getNet] getName]]
    if {$leaf < 0} {
        error "sample clock load [[$load getInst] getName] is on no leaf net"
    }
    dict set branch_loads $leaf [$load getInst] $load
}

set branch_nets {}
dict for {link loads} $branch_loads {
    set leaf_repeater [[[$block findNet [lindex $leaf_nets $link]] getFirstOutput] getInst]
    set ahead [[[$leaf_repeater findITerm A] getNet] getName]
    set x 0.0
    set y 0.0
    dict for {inst iterm} $loads {
        set box [$inst getBBox]
        set x [expr {$x + [microns [$box xCenter]]}]
        set y [expr {$y + [microns [$box yCenter]]}]
        $iterm disconnect
    }
    set count [dict size $loads]
    set net [tree_repeater clk_sample_link$link $sample_branch_cell $ahead \
        [list [expr {$x / $count}] [expr {$y / $count}]]]
    dict for {inst iterm} $loads {
        $iterm connect [$block findNet $net]
    }
    lappend branch_nets $net
    puts [format "sample branch %d: %d loads" $link $count]
}

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------
# The tree builder fills in below each leaf repeater and each sample
# branch, where it brings the aligner's two sample registers level with the
# slices' gated sample registers. It balances the slice
# registers against the partition's own clock tree, which the partition's
# timing view gives as the pin's insertion delay. The TAP clock gets a tree
# of its own.
set tree_nets [concat $leaf_nets $branch_nets [list $axi_leaf [[[$block findBTerm tck] getNet] getName]]]

# A net behind a clock gate gets a tree only when it is listed, and a listed
# gated net is not balanced against the rest. The gated trees are therefore
# built first, so that the leaf trees see the time behind each gate.
set gated_nets {}
foreach name $tree_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[lsearch -exact $clock_gate_cells [[$inst getMaster] getName]] >= 0} {
            lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
        }
    }
}

foreach nets [list $gated_nets $tree_nets] {
    set clock_tree_options [list \
        -clk_nets             $nets \
        -buf_list             $clock_buffers \
        -root_buf             $clock_root_buffer \
        -sink_clustering_size $clock_cluster_size]
    source_hook clock_tree
    clock_tree_synthesis {*}$clock_tree_options
}

# ----------------------------------------------------------------------------
# Band level
# ----------------------------------------------------------------------------
# With the partition pins on their own inverters, the band's registers come
# from their own trees, earlier than the partitions' registers and the
# sample branch. Each link's band tree takes buffers at its root, one at a
# time, while a buffer brings the mean arrival of its registers closer to
# the middle of the sample branch's and the partition's mean arrivals at the
# slow corner, so that the band lies between the two.
set ::clock_tree_built 1
estimate_parasitics -placement
proc pin_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}
set sample_pins {}
foreach register [port_registers sample_*] {
    lappend sample_pins [get_pins [$register getName]/CLK]
}
set partition_mean [expr {[pin_mean [get_pins -of_objects [get_cells $partitions] -filter "name == clk"]] \
                          + $partition_clock_insertion}]
set band_target [expr {([pin_mean $sample_pins] + $partition_mean) / 2.0}]

set band_registers [dict create]
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst isBlock] || [[$inst getMaster] getName] in $clock_gate_cells} {
        continue
    }
    set net [$clock getNet]
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[lsearch -exact $leaf_nets $name] >= 0} {
            dict lappend band_registers $name [get_pins [$inst getName]/CLK]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
dict for {leaf_net pins} $band_registers {
    set gap [expr {$band_target - [pin_mean $pins]}]
    set count 0
    while {$gap > $band_level_step / 2 && $count < $band_level_limit} {
        incr count
        insert_buffer -load_pins [get_pins -of_objects [get_nets $leaf_net] -filter "direction == input"] \
            -buffer_cell $band_level_cell \
            -buffer_name ${leaf_net}_level_$count -net_name ${leaf_net}_level_$count
        set_dont_touch [get_cells ${leaf_net}_level_$count]
        estimate_parasitics -placement
        set gap [expr {$band_target - [pin_mean $pins]}]
    }
    puts [format "band %s: %d buffers, %.3f ns from %.3f ns" $leaf_net $count [expr {-$gap}] $band_target]
}

# ----------------------------------------------------------------------------
# Sample groups level
# ----------------------------------------------------------------------------
# The sample registers should lie within the skew budget of the latest
# register. Each group (the registers behind one slice's gate, or those on
# one branch directly) whose mean arrival at the slow corner falls earlier
# than the latest top register less the budget gets buffers in front of its
# clock pins, one at a time, while a buffer brings it closer.
set ::clock_tree_built 1
estimate_parasitics -placement
proc group_arrival {registers} {
    set total 0.0
    foreach register $registers {
        set total [expr {$total + [get_property [get_pins [$register getName]/CLK] arrival_max_rise]}]
    }
    return [expr {$total / [llength $registers]}]
}
proc clock_source {register} {
    global clock_gate_cells
    set net [[$register findITerm CLK] getNet]
    while {1} {
        set driver [[$net getFirstOutput] getInst]
        if {[lsearch -exact $clock_gate_cells [[$driver getMaster] getName]] >= 0} {
            return [list $driver gate]
        }
        if {[string match clk_sample_link* [$driver getName]]} {
            return [list $driver branch]
        }
        set net [[$driver findITerm A] getNet]
    }
}

set samples [port_registers sample_*]
foreach register $samples {
    set is_sample([$register getName]) 1
}
set latest 0.0
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [info exists is_sample([$inst getName])] || [$inst isBlock]} {
        continue
    }
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {[llength $pin] > 0 && [[$inst getMaster] getName] ni $clock_gate_cells} {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival < 1e9} {
            set latest [expr {max($latest, $arrival)}]
        }
    }
}
set groups [dict create]
set group_pins [dict create]
foreach register $samples {
    lassign [clock_source $register] source kind
    dict lappend groups [$source getName] $register
    if {$kind eq "gate"} {
        dict set group_pins [$source getName] [list [$source getName]/CLK]
    } else {
        dict lappend group_pins [$source getName] [$register getName]/CLK
    }
}
# No group is taken past the latest sample group, whose outputs already set
# the bus's setup.
set latest_sample 0.0
dict for {source registers} $groups {
    set latest_sample [expr {max($latest_sample, [group_arrival $registers])}]
}
set target [expr {min($latest - $sample_skew_budget, $latest_sample)}]
dict for {source registers} $groups {
    set gap [expr {$target - [group_arrival $registers]}]
    set count 0
    while {$gap > $sample_level_step / 2 && $count < $sample_level_limit} {
        incr count
        set pin_count 0
        foreach pin [dict get $group_pins $source] {
            incr pin_count
            set name [string map {. _ [ _ ] _ $ _ \\ _} $source]_level_${count}_$pin_count
            insert_buffer -load_pins [get_pins $pin] -buffer_cell $sample_level_cell \
                -buffer_name $name -net_name $name
            set_dont_touch [get_cells $name]
        }
        estimate_parasitics -placement
        set gap [expr {$target - [group_arrival $registers]}]
    }
    puts [format "sample group %s: %d buffers, %.3f ns from %.3f ns" $source $count [expr {-$gap}] $target]
}

# ----------------------------------------------------------------------------
# AXI delay line
# ----------------------------------------------------------------------------
# Delay cells go in one at a time between the port and its first repeater
# until the mean arrival at the AXI registers is within half a cell of the
# core registers' mean, at the slow corner.
set ::clock_tree_built 1
set scene [lindex $timing_modes 0]_slow
estimate_parasitics -placement
set gap [expr {[mean_clock_arrival clk $scene] - [mean_clock_arrival axi_clk $scene]}]
set step_delay $gap
set delay_cells 0
while {$gap > $step_delay / 2 && $delay_cells < $axi_delay_limit} {
    incr delay_cells
    insert_buffer -net $axi_root -buffer_cell $axi_delay_cell -location [list $axi_trunk_x $axi_y] \
        -buffer_name axi_clk_delay_$delay_cells -net_name axi_clk_delay_$delay_cells
    estimate_parasitics -placement
    set next_gap [expr {[mean_clock_arrival clk $scene] - [mean_clock_arrival axi_clk $scene]}]
    set step_delay [expr {$gap - $next_gap}]
    set gap $next_gap
}
set_dont_touch [get_cells axi_clk_delay_*]
puts [format "axi_clk delay line: %d cells, %.3f ns from the core clock's mean arrival" $delay_cells $gap]
