# ============================================================================
# flow/dfr_top/settings.tcl
# Top layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Sample registers
# ----------------------------------------------------------------------------
# The registers that drive the sample bus, found by walking back from each
# port through buffers and inverters to the first cell with a clock pin. The
# clock tree gives them an early branch and scan keeps them in one segment.
proc port_registers {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        set net [$bterm getNet]
        while {$net ne "NULL"} {
            set driver "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL"} {
                break
            }
            set master [$driver getMaster]
            if {[$master findMTerm CLK] ne "NULL"} {
                lappend found $driver
                break
            }
            set input [$driver findITerm A]
            if {$input eq "NULL" || [llength [$master getMTerms]] > 4} {
                break
            }
            set net [$input getNet]
        }
    }
    return [lsort -unique $found]
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core leaves a margin for the supply ring on TopMetal1 and TopMetal2.
# The partitions stand in a row on the south edge of the core, and the band
# above them holds the top's own logic.
set core_margin_west    30.24
set core_margin_east    30.24
set core_margin_y       30.24
set west_channel        40.32
set link_channel        20.16
set east_channel        10.08
set band_height         170.10
# Three rows under the partitions, of which the partition halo leaves the
# lowest, hold the lane port buffers straight under the lane pins that they
# feed. The band gives up their height, so the die and the supply straps
# stay where they were.
set lane_strip          11.34
set min_routing_layer   Metal2
set max_routing_layer   TopMetal1
set clock_trunk_layers  Metal4-TopMetal1
set clock_wire_layer    Metal4

set partitions          {u_link0 u_link1 u_link2 u_link3}
set partition_halo      5.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# West pins fill the band's height in the order of their prefixes, south to
# north. The clocks stand at the south end of the west edge (um from the
# south edge of the die). Lanes stand under their partition's lane pins, and
# the sample bus spreads over the north edge in bit order, west to east.
set pin_layer_west      Metal3
set pin_layer_ns        Metal4
set pin_spacing         0.84
set clock_pins {
    clk      40
    axi_clk  50
}
set west_pins {
    scan_
    tck tms tdi tdo trst_n
    rst_n tx_event irq
    s_axi_
}
set north_flags         {sample_valid sample_first}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The TAP stays out of the chains: it holds the scan-mode instruction while
# the chains shift.
set scan_enable         scan_en
set scan_chains {
    {scan_in[16]} {scan_out[16]}
    {scan_in[17]} {scan_out[17]}
    {scan_in[18]} {scan_out[18]}
    {scan_in[19]} {scan_out[19]}
}
set scan_exclude        {u_tap}
set max_chain_length    1230
set scan_band_height    15.12
set sync_first_stage    {stage\[0\]}

# The sample registers are clocked early in every mode. Each chain holds its
# share of them in one segment, closed by a lockup latch on the gated clock
# of the segment's last register, so that shift hold out of the early
# registers is met without hold buffers.
set scan_segment_ports  sample_*
set lockup_cell         sg13g2_dllrq_1
set lockup_tie_cell     sg13g2_tiehi

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# TopMetal2 straps are as wide as the layer's 70% density limit allows for
# two nets, and the ring sides fill the margin outside the core. The sides
# stay 5 um apart, the kit's spacing for long TopMetal2 lines over 5 um wide.
set rail_width          0.44
set ring_width          12.0
set ring_spacing        5.0
set ring_offset         1.0
set strap_tm1_width     2.2
set strap_tm1_pitch     75.6
set strap_tm1_offset    13.6
set strap_tm2_width     26.0
set strap_tm2_pitch     80.0
set strap_tm2_offset    10.0

# Supply taps on TopMetal2, where the chip's core ring feeds the block. West
# and east taps take the strap nearest each height (um from the south edge),
# the north tap the northmost strap at the middle of the die. The lower side
# taps stand at about the partitions' mid-height.
set tap_heights         {720 1110}
set tap_length          10.0
# The north taps are stubs as wide as a strap, 10 um apart, with the other
# net's metal cut back by the kit's 5 um spacing of long wide lines.
set stub_width          26.0
set stub_gap            10.0
set stub_clearance      5.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.60
set place_options       {-timing_driven}
set mode_ports          {scan_en}
set place_channel_halo  $partition_halo
set growth_after_place  0.10
# The sample bus's 3.8 ns plus the 2.4 ns that the tree takes to the sample
# registers (specification, section 8)
set place_output_delays {sample_* clk 6.200}
# Global-route capacity held back a layer, as in the partition. At 0.65 and
# 0.5 on Metal2 and Metal3 the band overflowed by 25 tracks beside the
# partition pins, where detailed routing still found free tracks.
set route_adjustments   {Metal2 0.3 Metal3 0.15 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# As in the partition. The west channel carries the clock trunk, and logic
# is kept out of the channels beside the partitions during placement, so
# the clusters stand in the band.
set spare_obstacle_halo $partition_halo
set spare_tile_reach    200.0
set spare_reach_limit   230.0
set spare_bin           10.0
set spare_centroid_window 40.0
set spare_min_region    30.0
set spare_half_width    25.0
set spare_half_height   5.0
set spare_row_height    3.78
set spare_pin_edges     {north west}
set spare_edge_margin   20.0
set spare_west_channel  1
set spare_chain_limit   1250
set spare_clock         clk
set spare_keepout_groups {}
set spare_centroids {
    aligner   {u_aligner.*}
    registers {u_core_regs.*}
    axi       {u_axi.*}
    slice0    {u_slice0.*}
    slice1    {u_slice1.*}
    slice2    {u_slice2.*}
    slice3    {u_slice3.*}
}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The trunk and the band tree are built by script from sg13g2_inv_16
# repeaters, one every tree_step um, which take about 0.1 ns less a stage
# than buffers. A buffer stands at the port where the stage count is odd.
# The trunk runs up the west channel at trunk_x, the band tree at
# tree_height above the partitions' north edge. The AXI clock's trunk runs
# axi_offset um east of the core trunk. One inverter a link drives the
# early branch of the sample registers.
set tree_inverter_cell  sg13g2_inv_16
set tree_buffer_cell    sg13g2_buf_16
set sample_branch_cell  sg13g2_inv_8
set partition_pin_cell  sg13g2_inv_8
set pin_repeater_offset 10.0
# The partition's registers lie 1.36 ns after its pin on average (its
# released tree). The band's trees take sg13g2_buf_8 stages at their roots.
set partition_clock_insertion 1.36
set band_level_cell     sg13g2_buf_8
set band_level_step     0.100
set band_level_limit    8
# The sample groups come no earlier than the latest top register less
# 0.65 ns, which keeps 0.05 ns of the 0.7 ns skew budget in hand.
set sample_skew_budget  0.650
set sample_level_cell   sg13g2_buf_2
set sample_level_step   0.120
set sample_level_limit  6
set tree_step           1000.0
set trunk_x             45.0
set axi_offset          10.0
set tree_height         15.0
set clock_gate_cells    {sg13g2_slgcp_1 sg13g2_lgcp_1}
set axi_delay_cell      sg13g2_dlygate4sd3_1
set axi_delay_limit     12

set unbuffered_ports    {}

set clock_buffers       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer   sg13g2_buf_16
set clock_cluster_size  8
set clock_max_skew      0.200
set timing_modes        {func shift bist}
set setup_margin        0.050
# Setup repair takes the sample bus 0.45 ns tighter than its 3.8 ns, and the
# scan outputs and inputs in the functional modes 0.8 ns tighter than their
# 1.0 and 3.0 ns: sign-off's extraction read 0.35 ns more on the first and
# 0.6 ns more on the scan ports' long buffered wires across the die (a scan
# input to u_link3 missed by 0.03 ns at sign-off with no margin).
set repair_output_delays {sample_* clk 4.250 pin scan_out* clk 1.800 mean}
set repair_input_delays  {scan_in* clk 3.800 mean}
set hold_margin         0.100

# tx_event and the AXI inputs take their hold delay next to their pins. The
# lanes take theirs inside the partition, and s_axi_aresetn, an asynchronous
# reset into a synchronizer, takes none.
# A chained delay cell takes 0.28 ns at the fast corner.
set hold_delay_inputs   {tx_event s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}
set hold_delay_cell     sg13g2_dlygate4sd3_1
set hold_delay_step     0.280
set hold_delay_target   0.150

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
set antenna_diode       sg13g2_antennanp
set antenna_margin      10
set route_iterations    64
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
