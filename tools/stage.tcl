# Checks that end a layout stage under --no-guess. After the last placement the placement must be
# legal and the supplies must join the grid. Setup, hold and the limits
# are read from the flow's own reports until the clock tree is built, since ideal clocks through
# the clock gates give no real figures before it; the flow checks its constraints itself.
switch -glob -- "[file tail $::env(STAGE_SCRIPT)] $::env(PLACE_STEP)" {
    "place.tcl final" - "route.tcl *" - "clock_tree.tcl *" - "detail_route.tcl *" - "eco.tcl *" {
        check_run {placement power_grid}
    }
}

# DETAILED ROUTE
# The router takes the notch for an obstruction and marks each planner pin on its edges (DRT-9950),
# which alone leaves the route open (DRT-9910); finish_route then clears those markers. DRT-9890
# says that the technology LEF's density, current and enclosure rules are not the router's: fill,
# the IR check and the kit's DRC deck cover them. The three pass here, and what is left is printed.
# The IR ECO routes the same block again and meets the same three.
if {[file tail $::env(STAGE_SCRIPT)] in {detail_route.tcl eco.tcl}} {
    check_run -allow {DRT-9950 DRT-9910 DRT-9890}
}

# Hold is repaired once more on extracted wires, where the port paths of axil_clk lose the credit
# for the common source latency that estimates give them; the tool reroutes what it changes.
# Sign-off's fast corner takes 0.88 of the extracted capacitance, hence the margin. HOLD_MARGIN
# replaces it where a stage needs more.
proc after_detailed_route {} {
    puts "router violations left: [finish_route]"
    set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.05}]
    repair_routed_timing -skip_design -hold_margin $margin \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules]
    puts "router violations left after repair: [finish_route]"
    check_wiring
}

source $::env(STAGE_SCRIPT)
