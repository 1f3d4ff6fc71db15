# ============================================================================
# flow/picture.tcl
# Layout picture of a stage's DEF
# ============================================================================

set build $::env(BUILD)
set stage $::env(PICTURE_STAGE)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
if {$::env(LEVEL) eq "dfr_top"} {
    read_lef $::env(LINK_LEF)
}
read_def $build/$stage.def

# Supply straps are left out so that the cells and macros show.
set image $build/$stage.png
set width 1600
if {[info exists ::env(PICTURE_FILE)]} {
    set image $::env(PICTURE_FILE)
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $image
