# ============================================================================
# flow/dfr_link/pdn.tcl
# Partition grid on Metal5 and TopMetal1
# ============================================================================

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# TopMetal1 straps are the partition's supply pins. Rails reach them through
# Metal1 to TopMetal1 via stacks. Metal5 carries no core straps, so the
# decoder band (and the Berlekamp-Massey loop in it) keeps every Metal5
# track. Core straps on Metal5 also stop the grid builder (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch \
    -offset $strap_top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM strips
# ----------------------------------------------------------------------------
# The SRAM supply pins run north and south on Metal4 (VDD! in the lower part,
# VDDARRAY! in the upper part, VSS! full height). Metal5 straps cross both
# parts and climb to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_pg_pins
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
