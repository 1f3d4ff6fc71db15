# ============================================================================
# flow/dfr_link/settings.tcl
# Link partition layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_width          1404.48
set core_height         1406.16
set core_margin_west    10.08
set core_margin_east    0.96
set core_margin_y       11.34
set target_utilization  54.0
set min_routing_layer   Metal2
set max_routing_layer   Metal5

# SRAM strips, south to north, flush with the east edge of the core. Each
# band height is the logic between two strips, halos included. The east
# margin is two sites, blocked to routing, so that no wire passes east of the
# strips and all north-south wires take the logic column. (With no margin at
# all the grid builder makes supply pins of the rails that touch the edge.)
set sram_halo           10.0
set lane_band           50.0
set deskew_band         110.0
set decoder_band        370.0
set codeword_band       270.0
set strip_side_width    60.0
set strip_side_reach    50.0
set strip_side_density  40
set sram_strips {
    u_deskew/u_ram0         MX
    u_deskew/u_ram1         R0
    u_cw_buffer/u_ram_low   MX
    u_cw_buffer/u_ram_high  R0
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Spans are in um from the west edge of the die, with ports taken by name
# prefix in the order listed. All north pins stand over the logic column.
set pin_layer           Metal4
set pin_spacing         1.44
set south_pins {
    lane0_data  20   340
    lane1_data  350  670
}
set clock_pin           clk
set clock_pin_x         430
set north_pins {
    frame_data  20   420
    frame_      440  456
    event_ready 456  460
    cfg_        460  600
    rst_        600  610
    link_       610  620
    scan_       620  645
    test_mode   645  650
    bist_       650  665
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable         scan_en
set scan_chains {
    {scan_in[0]} {scan_out[0]}
    {scan_in[1]} {scan_out[1]}
    {scan_in[2]} {scan_out[2]}
    {scan_in[3]} {scan_out[3]}
}
set scan_exclude        {}
set max_chain_length    1200
set scan_band_height    15.12
set sync_first_stage    {stage\[0\]}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width          0.44
set strap_top_width     2.2
set strap_top_pitch     75.6
set strap_top_offset    13.6
set sram_strap_width    2.2
set sram_strap_pitch    20.16
set sram_strap_offset   5.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.62
set place_options       {-timing_driven}
set mode_ports          {scan_en test_mode}
set growth_after_place  0.10
# Global-route capacity held back a layer. With more held back, the corners
# of the SRAM strips overflowed the global route while detailed routing
# still found free tracks there.
set route_adjustments   {Metal2 0.3 Metal3 0.15 Metal4 0.1 Metal5 0.1}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Clusters tile the logic so that every cell lies within the tile reach of
# the tile's centre. A cluster may move from the centre to sparser cells as
# long as the tile's corners stay within the reach limit, 20 um inside the
# 250 um rule for legalization. The Berlekamp-Massey loop keeps its Metal5
# tracks free, so no cluster stands in it.
set spare_obstacle_halo $sram_halo
set spare_tile_reach    200.0
set spare_reach_limit   230.0
set spare_bin           10.0
set spare_centroid_window 40.0
set spare_min_region    30.0
set spare_half_width    25.0
set spare_half_height   5.0
set spare_row_height    3.78
set spare_pin_edges     {south north}
set spare_edge_margin   20.0
set spare_west_channel  0
set spare_chain_limit   1250
set spare_clock         clk
set spare_keepout_groups {u_decoder.u_bm.*}
set spare_centroids {
    deskew_control  {u_deskew.* -u_deskew.u_*}
    decoder_control {u_decoder.u_bm.iteration* u_decoder.u_bm.k* u_decoder.u_bm.slot*
                     u_decoder.u_bm.busy* u_decoder.u_chien.slot* u_decoder.u_chien.length*
                     u_decoder.u_chien.base* u_decoder.u_chien.found* u_decoder.u_chien.search_busy*
                     u_decoder.u_chien.fail*}
    registers       {u_regs.*}
    bist            {u_mbist.*}
}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on the tree too, so no leaf cluster is
# larger. Hold into the SRAMs reads up to 0.1 ns less at sign-off than in
# the flow at the fast corner, since sign-off's extraction delays their
# clock pins more, so their clock pins take 0.1 ns more hold uncertainty
# in the flow's repair than the constraints give.
set unbuffered_ports    {}
set clock_buffers       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer   sg13g2_buf_16
set clock_cluster_size  8
set clock_max_skew      0.300

set clock_gate_cells    {sg13g2_slgcp_1 sg13g2_lgcp_1}
set timing_modes        {func shift bist}
set setup_margin        0.050
set hold_margin         0.100
set sram_hold_uncertainty 0.150

# The lane inputs take their hold delay here, next to the lane pins, because
# the top counts the lane budget from its clk pin (specification, section 13).
# A chained delay cell takes 0.28 ns at the fast corner.
set hold_delay_inputs   {lane0_data[*] lane1_data[*]}
set hold_delay_cell     sg13g2_dlygate4sd3_1
set hold_delay_step     0.280
set hold_delay_target   0.100

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
set antenna_diode       sg13g2_antennanp
set antenna_margin      10
set route_iterations    64
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
