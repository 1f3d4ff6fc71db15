# ============================================================================
# flipped_sram.tcl
# Partition settings for the flipped-SRAM floorplan case
# ============================================================================

# The geometry is the partition's. The DEF beside this file places deskew
# SRAM 1 in MX, which turns its pins away from the deskew band.
set core_width          1140.48
set core_height         1141.56
set core_margin_west    10.08
set core_margin_east    0.96
set core_margin_y       11.34
set target_utilization  54.0
set growth_after_place  0.10
set max_routing_layer   Metal5

set sram_halo           10.0
set sram_strips {
    u_deskew/u_ram0         MX
    u_deskew/u_ram1         R0
    u_cw_buffer/u_ram_low   MX
    u_cw_buffer/u_ram_high  R0
}

set south_pins {
    lane0_data  20   215
    lane1_data  225  420
}
set clock_pin           clk

set scan_chains {
    {scan_in[0]} {scan_out[0]}
    {scan_in[1]} {scan_out[1]}
    {scan_in[2]} {scan_out[2]}
    {scan_in[3]} {scan_out[3]}
}
set max_chain_length    1200
set sync_first_stage    {stage\[0\]}
