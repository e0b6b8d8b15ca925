source flow/setup.tcl
set ::clock_tree_built 1
open_stage 9_groute
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PLACEMENT GUIDES
# The regions that held the SRAM read registers at the pin edges served placement and repair,
# which are over: no cell moves from here on. The routed database carries none of them, so its
# placement is judged as plain rows (the sign-off's placement check stops on them, reading past the
# end of its own row table).
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# FILL
# Plain fill cells only: the kit's decap cells break Metal1 spacing (M1.b) beside some cells. They
# go in before the detailed route, which then routes around them. The blockages at the outline's
# edges hold through the repair after the route, and any fill that touches the outline is taken
# out, since a cell's wells and implants reach past its sides.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
proc remove_edge_fill {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lassign $point x y
        if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
            set notch_x $x
            set notch_y $y
        }
    }
    set removed 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set top [expr {[$box xMax] > $notch_x ? $notch_y : [$die yMax]}]
        set on_edge [expr {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax] || [$box yMax] >= $top
            || ([$box xMax] >= $notch_x && [$box yMax] > $notch_y)}]
        if {!$on_edge || [[$inst getMaster] getType] eq "BLOCK"} continue
        if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            error "[$inst getName] touches the outline"
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    puts "fill cells at the outline taken out: $removed"
}
remove_edge_fill
global_connect
check_placement

# DETAILED ROUTE
# Signals stay on Metal1 to Metal5, TopMetal1 carries only the grid. The planner pins lie on the
# notch's edges, where the router may mark them against the notch; the tool's own clean-up after
# the route (a hook of the stage, where the tool has one) mends what it can.
file mkdir $::env(BUILD)/reports
detailed_route -output_drc $::env(BUILD)/reports/route_drc.rpt -droute_end_iter 64 \
    -bottom_routing_layer Metal1 -top_routing_layer Metal5
# The repair after the route times its own extraction of every mode at both corners, with the
# LEF's vias but without the sign-off's scaling of capacitance by corner. It aims at the sign-off's
# targets of +0.15 ns of setup and +0.030 ns of hold, plus the gap between its own last figures and
# the sign-off's. That gap was 93 ps of setup at the slow corner and 42 ps of hold at the fast one
# on the first layout of this flow, and 128 and 30 ps on the last layout of run 20, whose repairs
# time all three modes with the extraction nearest the sign-off's; 0.30 and 0.09 ns cover both.
set ::env(SETUP_MARGIN) 0.30
set ::env(HOLD_MARGIN) 0.09

# Setup slack beyond that margin goes back to area: the repair sizes down and takes out buffers on
# paths that keep it, which took 10,700 um2 off run 20's layout.
set ::env(RECOVER_AREA) 1
if {[llength [info procs after_detailed_route]]} {
    after_detailed_route
}

# SETUP AS THE SIGN-OFF SCALES IT
# The repair's own reading of func's setup at the slow corner was 0.374 ns on the first two-unit
# layout, where the sign-off read 0.169 ns (run 22), and on release 1.2 the two lay 93 to 219 ps
# apart, more than the margin above covers. So the stage extracts the routes once more, times func
# and mbist at the slow corner on that extraction and again on its capacitance scaled by 1.12, as
# the sign-off scales it, which read within 36 ps of the sign-off on that layout. While the scaled
# reading is short of the target and 0.05 ns in hand, the repair runs again with its setup margin
# raised by the gap between the two readings, at most twice. The raised margin holds for the
# repairs of the antenna rounds below too. Release 2.0 kept 0.03 ns in hand, and its sign-off read
# 16 ps above the scaled reading; release 3.0's sign-off read 42 ps below it on a window path
# (+0.199 ns scaled, +0.157 ns at sign-off, run 25).
set ::timing_routed 1
source flow/timing_scenes.tcl
set scaled_target 0.20
set slow_scenes {func_slow shift_slow mbist_slow}

proc slow_setup {} {
    expr {min([worst_slack -max -scene func_slow], [worst_slack -max -scene mbist_slow])}
}

# Returns the slow setup on the extraction as it is, and scaled
proc slow_setup_readings {} {
    set folder $::env(BUILD)/reports/scaled
    file mkdir $folder
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $folder/extracted.spef
    foreach scene $::slow_scenes { read_spef -corner $scene $folder/extracted.spef }
    set plain [slow_setup]
    scale_spef $folder/extracted.spef $folder/slow.spef 1.12
    foreach scene $::slow_scenes { read_spef -corner $scene $folder/slow.spef }
    return [list $plain [slow_setup]]
}

for {set round 1} {$round <= 3} {incr round} {
    lassign [slow_setup_readings] plain scaled
    puts [format "scaled setup, round %d: func and mbist at the slow corner %.3f ns extracted, %.3f ns scaled, margin %.3f ns" \
        $round $plain $scaled $::env(SETUP_MARGIN)]
    if {$scaled >= $scaled_target || $round == 3} break
    set ::env(SETUP_MARGIN) [format %.3f [expr {max($::env(SETUP_MARGIN), $scaled_target + $plain - $scaled)}]]
    after_detailed_route
}

source flow/port_diodes.tcl

# RINGS
# A ring of wire on one net gives the extraction a loop of resistors, which the views' timing
# sessions refuse (STA-3290). The tool's clean-up after the route opens rings where it can. In
# layouts of run 21 one port diode's net kept a ring through the diode's pin, whose Metal1 has an
# upper and a lower part joined by a bar, and the same route came back when the net alone was
# routed again. Release 2.0 mirrored the diode in place. In release 3.0's first layouts the ring
# came back in both orientations and one site over, so the cell of the net whose pin lies nearest
# the ring moves to the nearest free sites of the row above (first round) or of the row below its
# first place (second round), in that row's orientation, the fill is placed again, and every net
# of that cell loses its wires and is routed again.
proc ring_nets {} {
    tee -variable ::ring_text -quiet {check_wiring -verbose}
    set rings {}
    foreach line [split $::ring_text \n] {
        if {[regexp {^Loop\s+(\S+)\s+\S+\s+\(([-0-9.]+),\s*([-0-9.]+)\)} $line -> name x y]} {
            dict set rings $name [list $x $y]
        }
    }
    return $rings
}

proc move_to_free_sites {cell rows} {
    set block [ord::get_db_block]
    set box [$cell getBBox]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set height [expr {[$box yMax] - [$box yMin]}]
    set y [expr {[$box yMin] + $rows * $height}]
    set width [expr {[$box xMax] - [$box xMin]}]
    set reach [expr {80 * $site}]
    set near {}
    foreach inst [$block getInsts] {
        if {$inst eq $cell} continue
        set other [$inst getBBox]
        if {[$other yMax] <= $y || [$other yMin] >= $y + $height} continue
        if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach} continue
        lappend near [list [$other xMin] [$other xMax]]
    }
    set row_box ""
    foreach row [$block getRows] {
        set extent [$row getBBox]
        if {[$extent yMin] == $y && [$extent xMin] <= [$box xMin] && [$extent xMax] >= [$box xMax]} {
            set row_box $extent
            set orient [$row getOrient]
        }
    }
    if {$row_box eq ""} { error "no row $rows rows from [$cell getName]" }
    for {set step 1} {$step <= 80} {incr step} {
        foreach sign {1 -1} {
            set x [expr {[$box xMin] + $sign * $step * $site}]
            if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
            set free 1
            foreach span $near {
                if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} { set free 0; break }
            }
            if {$free} {
                $cell setOrient $orient
                $cell setLocation $x $y
                return [expr {$sign * $step}]
            }
        }
    }
    error "no free sites beside [$cell getName]"
}

proc nearest_cell {net x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set dx [expr {max(0, [$box xMin] - $x * $dbu, $x * $dbu - [$box xMax])}]
        set dy [expr {max(0, [$box yMin] - $y * $dbu, $y * $dbu - [$box yMax])}]
        set distance [expr {hypot($dx, $dy)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list [$iterm getInst] $distance] }
    }
    lindex $best 0
}
for {set round 1} {$round <= 3} {incr round} {
    set rings [ring_nets]
    set names [dict keys $rings]
    puts "ring round $round: [llength $names] nets with a ring of wire"
    if {![llength $names]} break
    if {$round == 3} { error "rings of wire left after two routes: $names" }
    global_route -start_incremental -allow_congestion
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "check_wiring names $name, which the database lacks" }
        set cell [nearest_cell $net {*}[dict get $rings $name]]
        remove_fillers
        set rows [expr {$round == 1 ? 1 : -2}]
        puts "ring on $name: [$cell getName] moved $rows rows and [move_to_free_sites $cell $rows] sites"
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        remove_edge_fill
        global_connect
        foreach iterm [$cell getITerms] {
            set cell_net [$iterm getNet]
            if {$cell_net ne "NULL" && ![$cell_net isSpecial] && [$cell_net getWire] ne "NULL"} {
                odb::dbWire_destroy [$cell_net getWire]
            }
        }
    }
    global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_rings_$round.rpt \
        -guide_file $::env(BUILD)/reports/rings_$round.guide
    detailed_route -output_drc $::env(BUILD)/reports/route_drc_rings_$round.rpt -droute_end_iter 64 \
        -bottom_routing_layer Metal1 -top_routing_layer Metal5
    puts "router violations left: [finish_route]"
}
remove_edge_fill
check_antennas

# The database and its DEF are written before any extraction, which drops the router's patches.
save_stage 10_routed

# LIMITS AS THE SIGN-OFF READS THEM
# The repairs hold the limits on the layout tool's own extraction, while the sign-off reads the
# slow corner on 1.12 times the capacitance. On release 3.2's second layout it read two pins just
# over their 300 fF limit, and a clock branch with nine loads, where four SRAM lead buffers of the
# tree stage met. So the routed layout is read on its extraction scaled by 1.15, 2.7% beyond the
# sign-off's scaling, and each pin over a limit is mended in place: an overloaded driver takes the
# next larger size of its cell, and a clock branch over the fanout limit of 8 gives the lead
# buffer whose SRAM leads most to the nearest branch below it, which clocks it one level later
# (the branch above took a lead to 1.4 ns, over the 1.0 ns that the SRAM inputs' setup allows
# for). The changed nets are routed again, and every lead must stay within 0.42 to 1.0 ns on the
# extraction as it is.
proc limit_violators {} {
    tee -variable ::limit_text -quiet {report_check_types -max_capacitance -max_fanout -violators}
    set found {}
    set kind ""
    foreach line [split $::limit_text \n] {
        if {[regexp {^max (capacitance|fanout)} $line -> kind]} continue
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+.*VIOLATED} $line -> pin] && $kind ne ""} {
            lappend found [list $kind $pin]
        }
    }
    if {[string match *VIOLATED* $::limit_text] && ![llength $found]} {
        error "the limit report names violations that the flow could not read"
    }
    lsort -unique $found
}

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc lead_of {buffer} {
    set out [[$buffer findITerm X] getNet]
    foreach iterm [$out getITerms] {
        if {[[$iterm getMTerm] getName] ne "A_CLK"} continue
        set macro [[$iterm getInst] getName]
        set wrapper [string range $macro 0 end-[string length ".u_macro"]]
        set readers [get_pins -of_objects [get_cells "$wrapper.dout*"] -filter "is_register_clock==1"]
        set target [tcl::mathfunc::min {*}[lmap pin $readers { get_property $pin arrival_max_rise }]]
        return [expr {$target - [get_property [get_pins $macro/A_CLK] arrival_max_rise]}]
    }
    error "[$buffer getName] clocks no SRAM"
}

set folder $::env(BUILD)/reports/scaled
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $folder/limits.spef
scale_spef $folder/limits.spef $folder/limits_slow.spef 1.15
foreach scene $slow_scenes { read_spef -corner $scene $folder/limits_slow.spef }
set violators [limit_violators]
puts "pins over a limit, capacitance scaled by 1.15: [llength $violators] $violators"
set changed {}
set resized 0
set moved_leads 0
foreach entry $violators {
    lassign $entry kind pin_name
    set slash [string last / $pin_name]
    set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} { error "the limit report names $pin_name, which the database lacks" }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {$kind eq "capacitance"} {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} { error "no larger size of $master for $pin_name" }
        set larger NULL
        foreach step {2 4 8 16} {
            set name ${family}_[expr {$size * $step}]
            set banned 0
            foreach pattern $::env(DONT_USE) {
                if {[string match $pattern $name]} { set banned 1 }
            }
            set larger [expr {$banned ? "NULL" : [[ord::get_db] findMaster $name]}]
            if {$larger ne "NULL"} break
        }
        if {$larger eq "NULL"} { error "no larger size of $master for $pin_name" }
        $inst swapMaster $larger
        puts "capacitance: [$inst getName] $master to [$larger getName]"
        incr resized
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend changed [$iterm getNet] }
        }
    } else {
        if {[$net getSigType] ne "CLOCK"} { error "fanout over the limit on the signal net [$net getName]" }
        set leads {}
        foreach iterm [clock_loads $net] {
            if {[string match sram_lead* [[$iterm getInst] getName]]} {
                lappend leads [list [lead_of [$iterm getInst]] $iterm]
            }
        }
        if {![llength $leads]} { error "clock net [$net getName] is over the fanout limit with no SRAM lead buffer" }
        set iterm [lindex [lsort -real -decreasing -index 0 $leads] 0 1]
        lassign [[$iterm getInst] getLocation] x y
        set below ""
        foreach load [clock_loads $net] {
            set child [$load getInst]
            if {[string match sram_lead* [$child getName]] || [$child findITerm X] eq "NULL"} continue
            set child_net [[$child findITerm X] getNet]
            if {$child_net eq "NULL" || [llength [clock_loads $child_net]] >= 8} continue
            lassign [$child getLocation] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$below eq "" || $distance < [lindex $below 0]} { set below [list $distance $child_net] }
        }
        if {$below eq ""} { error "no branch with room below [$net getName]" }
        set lower [lindex $below 1]
        $iterm disconnect
        $iterm connect $lower
        puts "fanout: [[$iterm getInst] getName] from [$net getName] to [$lower getName]"
        incr moved_leads
        lappend changed $net $lower
    }
}
if {[llength $changed]} {
    if {$resized} {
        remove_fillers
        detailed_placement
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        remove_edge_fill
        global_connect
    }
    global_route -start_incremental -allow_congestion
    foreach net [lsort -unique $changed] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_limits.rpt \
        -guide_file $::env(BUILD)/reports/limits.guide
    detailed_route -output_drc $::env(BUILD)/reports/route_drc_limits.rpt -droute_end_iter 64 \
        -bottom_routing_layer Metal1 -top_routing_layer Metal5
    puts "router violations left: [finish_route]"
    check_wiring
    # A lead buffer one level later moves its SRAM's clock, and with it the hold of the SRAM's inputs
    # (-0.023 ns at the fast corner on release 3.2's second layout), so hold is repaired again.
    after_detailed_route
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $folder/limits.spef
    scale_spef $folder/limits.spef $folder/limits_slow.spef 1.15
    foreach scene $slow_scenes { read_spef -corner $scene $folder/limits_slow.spef }
    set left [limit_violators]
    if {[llength $left]} { error "pins over a limit after the mend: $left" }
    foreach scene $slow_scenes { read_spef -corner $scene $folder/limits.spef }
    foreach inst [$block getInsts] {
        if {![string match sram_lead* [$inst getName]]} continue
        set lead [lead_of $inst]
        puts [format "lead of %s: %.3f ns" [$inst getName] $lead]
        if {$lead < 0.42 || $lead > 1.0} { error "the lead of [$inst getName] left 0.42 to 1.0 ns" }
    }
    save_stage 10_routed
}
puts "limits mended: $resized cells resized, $moved_leads lead buffers moved"

# ANTENNAS ON THE DEF
# The layout tool's own antenna check passed two nets into SRAM address pins whose ratios the
# sign-off's check read at 222 and 305 against 200 (run 20), and the open timer's own check on the
# DEF found the same two. That check therefore reads the written DEF, and each net
# that it names gets a diode beside every pin that it lists, placed among the fill, and is routed
# again. Three rounds at most.
proc antenna_pins {report} {
    set pins {}
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)\s} $line -> pin]} { lappend pins [list $net $pin] }
    }
    close $handle
    return $pins
}
set report $::env(BUILD)/reports/antenna_def.rpt
for {set round 1} {$round <= 3} {incr round} {
    set ::env(ANTENNA_DEF) $::env(BUILD)/10_routed.def
    set ::env(ANTENNA_REPORT) $report
    exec openroad -no_splash -no_init -threads 1 -exit flow/antenna_check.tcl > $::env(BUILD)/logs/antenna_def_$round.log 2>@1
    set pins [antenna_pins $report]
    puts "antenna round $round: [llength $pins] pins on nets that break a rule in the DEF"
    if {![llength $pins]} break
    if {$round == 3} { error "antenna violations left in the DEF after two rounds of diodes: $pins" }
    remove_fillers
    set touched {}
    foreach entry $pins {
        lassign $entry net_name pin_name
        set net [$block findNet $net_name]
        set slash [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$slash - 1}]]]] }
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]}]
        if {$net eq "NULL" || $iterm eq "NULL"} { error "antenna report names $net_name $pin_name, which the database lacks" }
        set box [$iterm getBBox]
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] "antenna_def_${round}_[llength $touched]"]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        lappend touched $net
    }
    # The repair's extracted parasitics lack the new pins, so the nets are estimated until routed
    estimate_parasitics -placement
    detailed_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    remove_edge_fill
    global_connect
    global_route -start_incremental -allow_congestion
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_antenna_$round.rpt \
        -guide_file $::env(BUILD)/reports/antenna_$round.guide
    detailed_route -output_drc $::env(BUILD)/reports/route_drc_antenna_$round.rpt -droute_end_iter 64 \
        -bottom_routing_layer Metal1 -top_routing_layer Metal5
    if {[llength [info procs after_detailed_route]]} {
        after_detailed_route
    }
    check_antennas
    save_stage 10_routed
}
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
# The routed repairs kept every input port's diode on its net (flow/port_diodes.tcl).
check_port_diodes
save_stage 10_routed
write_verilog $::env(BUILD)/10_routed.v

# REPORTS
# Timing on extracted wires, both corners.
set_extraction_rules_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
extract_parasitics -for_timing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_latency
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 \
    > $::env(BUILD)/reports/routed_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(BUILD)/reports/routed_hold.rpt
report_design_area
