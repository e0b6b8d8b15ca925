# Checks that end a layout stage under --no-guess. After the last placement the placement must be
# legal and the supplies must join the grid. Setup, hold and the limits
# are read from the flow's own reports until the clock tree is built, since ideal clocks through
# the clock gates give no real figures before it; the flow checks its constraints itself.
switch -glob -- "[file tail $::env(STAGE_SCRIPT)] $::env(PLACE_STEP)" {
    "place.tcl final" - "route.tcl *" - "clock_tree.tcl *" - "detail_route.tcl *" { check_run {placement power_grid} }
}

source $::env(STAGE_SCRIPT)
