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

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -width 1600 $build/$stage.png
