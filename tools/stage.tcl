# Checks that end a layout stage under --no-guess. After the last placement the placement must be
# legal and the supplies must join the grid. Setup, hold and the limits
# are read from the flow's own reports until the clock tree is built, since ideal clocks through
# the clock gates give no real figures before it; the flow checks its constraints itself.
switch -glob -- "[file tail $::env(STAGE_SCRIPT)] $::env(PLACE_STEP)" {
    "place.tcl final" - "route.tcl *" - "clock_tree.tcl *" - "detail_route.tcl *" - "eco.tcl *" - "release_1_1.tcl *" {
        check_run {placement power_grid}
    }
}

# DETAILED ROUTE
# The router takes the notch for an obstruction and marks each planner pin on its edges (DRT-9950),
# which alone leaves the route open (DRT-9910); finish_route then clears those markers. DRT-9890
# says that the technology LEF's density, current and enclosure rules are not the router's: fill,
# the IR check and the kit's DRC deck cover them. The three pass here, and what is left is printed.
# The IR ECO routes the same block again and meets the same three.
if {[file tail $::env(STAGE_SCRIPT)] in {detail_route.tcl eco.tcl release_1_1.tcl release_3_1_route.tcl}} {
    check_run -allow {DRT-9950 DRT-9910 DRT-9890}
}

# The flow of releases 1.2, 2.0 and 3.0 (flow/, and the frozen copies of releases 1.2 and 2.0 in
# flow/release_1_2 and flow/release_2_0) is told apart from release 1.0's frozen scripts by its
# folder. Release 3.1's ECO on release 3.0's database reads release 3.0's settings.
set new_flow [expr {[file dirname $::env(STAGE_SCRIPT)] in {flow flow/release_1_2 flow/release_2_0}
                    || [string match release_3_1* [file tail $::env(STAGE_SCRIPT)]]}]

# Release 1.2's stages read the slow and fast libraries without corners and give each scene its
# own, so the fast libraries hold the slow ones' cells again (STA-9719).
if {$new_flow} {
    check_run -allow {STA-9719}
}

# EXTRACTION
# On release 1.2's first whole layout the layout tool's present extraction read nets under 5 fF
# about 6% above the sign-off's extraction of the same DEF (2.9% at the median), and the routed
# timing 119 ps worse in setup at the slow corner on a butterfly path of small nets (run 20). Its
# extraction of commit e6c046fa reads them 0.4% above at the median, and the flow's stages, the
# routed timing among them, extract and estimate with it.
if {$new_flow} {
    set_extraction_version e6c046fa
}

# A diode that the routed stage adds for the antenna check on the DEF joins a net whose extracted
# parasitics lack it (STA-3192); the net is estimated until it is routed again and extracted.
if {[file tail $::env(STAGE_SCRIPT)] eq "detail_route.tcl" && $new_flow} {
    check_run -allow {STA-3192}
}

# The stand-in chip of the notch route connects only the planner ports of the block, which has no
# timing view there, and it has no extraction rules: these messages pass, as does the one on the
# LEF rules that the router leaves to the decks. On the abstract as written the notch is blocked,
# so the top's pins lie on the blockage (PPL-0217) and the run must end at the global route.
if {[file tail $::env(STAGE_SCRIPT)] eq "notch_access.tcl"} {
    check_run -allow {ORD-2011 STA-9701 LPN-0082 LPN-0083 DRT-9890 PPL-0217}
}

# HAND-OFF VIEWS
# A timing model leaves out the exceptions that end at inner pins (LPN-0006). Of the block's ports
# only the resets and mbist_en have one, their bound into the synchronizers, so the model times
# them as plain setup and hold against their clock. The message passes, and the integration notes
# say so.
if {[file tail $::env(STAGE_SCRIPT)] eq "views_timing.tcl"} {
    check_run -allow {LPN-0006}
}

# RELEASE 1.2 PLACEMENT
# Release 1.2's flow (flow/, not the frozen scripts of release 1.0) gives the placement's and later
# repairs' spare slack to area and power, and leaves out the tool's buffering against switching
# neighbours, which no limit of the sign-off asks for. Both settings are kept in the database.
if {$new_flow} {
    proc placement_settings {} {
        set_opt_config -spend_slack 1
        set_signoff_parts -noise_cures 0
    }
}

# Hold is repaired once more on extracted wires, where the port paths of axil_clk lose the credit
# for the common source latency that estimates give them; the tool reroutes what it changes.
# Sign-off times the slow corner on 1.12 times the extracted capacitance and the fast one on 0.88.
# The first run in the frozen outline met setup by 0.84 ns here and by 0.01 ns at sign-off, on a
# butterfly path of slow edges, and missed hold into an SRAM by 0.056 ns that met here by 0.073 ns.
# The repair therefore aims at 1.0 ns of setup slack and 0.15 ns of hold on its own extraction.
# HOLD_MARGIN replaces the hold margin where a stage needs another, and SETUP_MARGIN the setup margin.
# RECOVER_AREA gives setup slack beyond the margin back to area in the repair's first round.
proc after_detailed_route {} {
    puts "router violations left: [finish_route]"
    set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.15}]
    set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 1.0}]
    set recover [expr {[info exists ::env(RECOVER_AREA)] ? {-recover} : {}}]
    repair_routed_timing -skip_design -setup_margin $setup_margin -hold_margin $margin {*}$recover \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules]
    puts "router violations left after repair: [finish_route]"
    check_wiring
}

# RELEASE 3.1 ROUTE
# The metal-only ECO routes its touched nets in a scratch session where every other net is fixed
# special wiring. The session reads no timing, so the global route weighs no net as critical
# (GRT-0300, GRT-0301). The router's markers on the touched nets are mended and the wiring checked
# by metal alone, and no repair runs, since no cell may be added, moved or resized.
if {[file tail $::env(STAGE_SCRIPT)] eq "release_3_1_route.tcl"} {
    check_run -allow {GRT-0300 GRT-0301}
}
# The router's report keeps release 3.0's markers between the planner ports' held wiring and the
# notch (DRT-9950), which the held nets cannot mend. The route passes when no marker names a net
# that this session routed.
proc after_eco_route {} {
    puts "router violations left: [finish_route]"
    puts "wiring faults: [check_wiring]"
    set routed {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} { lappend routed [$net getName] }
    }
    set report [open $::env(ECO_REPORTS)/route_drc.rpt r]
    set markers 0
    set on_routed {}
    while {[gets $report line] >= 0} {
        if {![regexp {srcs:(.*)} $line - sources]} continue
        incr markers
        foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
            if {$name in $routed} { lappend on_routed $name }
        }
    }
    close $report
    if {[llength $on_routed]} {
        check_run -note [list route_violations fail "markers on routed nets: [lsort -unique $on_routed]"]
    } else {
        check_run -note [list route_violations pass "$markers markers, none on the [llength $routed] routed nets"]
    }
}

source $::env(STAGE_SCRIPT)
