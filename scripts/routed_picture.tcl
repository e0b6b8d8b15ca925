# Picture of a routed DEF without a display: macros, cells and the signal wires of Metal2 to Metal5.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(SRAM_LEFS)] { read_lef $lef }
read_def $::env(PICTURE_DEF)
gui::set_display_controls "Layers/*" visible false
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::fit
set die [[ord::get_db_block] getDieArea]
save_image -area [lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$v / 1000.0} }] -width 640 \
    $::env(PICTURE_PNG)
exit
