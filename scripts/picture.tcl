# Layout picture of a DEF, drawn by OpenROAD's viewer without a display: outlines of the cells and
# macros only. Below about a pixel a row the viewer drops the cells, hence the width.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(SRAM_LEFS)] { read_lef $lef }
read_def $::env(PICTURE_DEF)
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::fit
save_image -area {0 0 3550.08 2150.82} -width 1000 $::env(PICTURE_PNG)
exit
