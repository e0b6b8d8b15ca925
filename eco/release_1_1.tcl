source flow/release_1_0/setup.tcl
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(ECO_REPORTS)
set edits [open $::env(ECO_REPORTS)/edits.txt w]

proc um {value} { expr {round($value * $::dbu)} }
proc microns {value} { format %.2f [expr {$value / double($::dbu)}] }

proc note {text} {
    puts $::edits $text
    puts $text
}

# A register of the RTL, by the name that synthesis keeps for it
proc register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first "${name}\$_" [string map {\\ {}} [$inst getName]]] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "register $name: [llength $found] instances" }
    return [lindex $found 0]
}

proc supply_boxes {net_name layer_name type} {
    set boxes {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne $type || [[$box getTechLayer] getName] ne $layer_name} continue
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc register_output {name} {
    set net [[[register $name] findITerm Q] getNet]
    if {$net eq "NULL"} { error "register $name drives no net" }
    return $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "net $name exists already" }
    return $net
}

# $(pins): pin and net pairs
proc new_cell {master name x y pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} { error "cell $name exists already" }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
    lappend ::added $inst
    return $inst
}

set db [ord::get_db]
set added {}

# STATUS AFTER BIST EXIT (R35)
# The history's clear now comes on the exit's second cycle (exit_count_q 1) in place of its third
# (exit_count_q 0). In the exit state the clear has no other term, and out of reset its two cycles
# give opposite values when exit_count_q[1] is low, so the new D is the old D inverted exactly when
# the state is CTRL_BIST_EXIT (3'b101), exit_count_q[1] is low and the core is out of reset: three
# cells beside the register.
set clear_flop [register u_ctrl.history_clear_q]
set clear_d [[$clear_flop findITerm D] getNet]
set site [$clear_flop getLocation]
set state0 [register_output u_ctrl.state_q\[0\]]
set state1 [register_output u_ctrl.state_q\[1\]]
set state2 [register_output u_ctrl.state_q\[2\]]
set exit_count1 [register_output u_ctrl.exit_count_q\[1\]]

# The core's reset, high while asserted: the output of the 1.0 netlist's test bypass, a mux whose
# A0 is the reset synchronizer's second stage inverted
set core_reset {}
foreach load [[register_output u_rst_core.stage2_q] getITerms] {
    set inverter [$load getInst]
    if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} continue
    foreach mux_pin [[[$inverter findITerm Y] getNet] getITerms] {
        set mux [$mux_pin getInst]
        if {[string match sg13g2_mux2_* [[$mux getMaster] getName]] && [[$mux_pin getMTerm] getName] eq "A0"} {
            lappend core_reset [[$mux findITerm X] getNet]
        }
    }
}
if {[llength $core_reset] != 1} { error "the core reset's bypass mux: [llength $core_reset] found" }

set exit_low [new_net eco_r35_exit_low]
set exit_first [new_net eco_r35_exit_first]
set clear_next [new_net eco_r35_clear_next]
new_cell sg13g2_nor3_1 eco_r35_low {*}$site [list A $state1 B $exit_count1 C [lindex $core_reset 0] Y $exit_low]
new_cell sg13g2_and3_1 eco_r35_exit {*}$site [list A $state2 B $state0 C $exit_low X $exit_first]
new_cell sg13g2_xor2_1 eco_r35_clear {*}$site [list A $clear_d B $exit_first X $clear_next]
[$clear_flop findITerm D] disconnect
[$clear_flop findITerm D] connect $clear_next
note "R35: u_ctrl.history_clear_q D from [$clear_d getName] to eco_r35_clear_next through eco_r35_low, eco_r35_exit and eco_r35_clear"

# SPARE CELLS
# A cluster of ten gates and one scan flop, every input tied low by its own tie cells, at each of
# sixteen points spread over the channels and edges, found from the SRAMs' places:
# - the engine channel between the spectrum rows, six points at one sixth of its width apart
# - the band between the north spectrum row and the reference SRAMs, where the window sits, two
# - the reference channel between the reference pairs, three, the westmost at the pixel edge
# - the area between the reference SRAMs and the notch, beside the planner pins, two
# - the register and test ports' logic north of the south row's gap, two, and one more at the
#   pixel pins on the west edge
set spare_mix {
    sg13g2_nand2_1 {A B} sg13g2_nand2_1 {A B} sg13g2_nor2_1 {A B} sg13g2_nor2_1 {A B}
    sg13g2_inv_1 {A} sg13g2_inv_1 {A} sg13g2_a21oi_1 {A1 A2 B1} sg13g2_mux2_1 {A0 A1 S}
    sg13g2_xor2_1 {A B} sg13g2_buf_2 {A} sg13g2_sdfrbpq_1 {D SCD SCE CLK RESET_B}
}
set tie_fanout 8

proc macros {pattern} {
    set boxes {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc extent {boxes index} {
    set values [lmap box $boxes { lindex $box $index }]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set spectrum [macros RM_IHPSG13_1P_1024x64*]
set reference [macros RM_IHPSG13_1P_512x64*]
set middle [expr {([lindex [extent $spectrum 1] 0] + [lindex [extent $spectrum 3] 1]) / 2}]
set south_row [lmap box $spectrum { expr {[lindex $box 3] < $middle ? $box : [continue]} }]
set north_row [lmap box $spectrum { expr {[lindex $box 1] > $middle ? $box : [continue]} }]
set ref_middle [expr {([lindex [extent $reference 1] 0] + [lindex [extent $reference 3] 1]) / 2}]
set ref_lower [lmap box $reference { expr {[lindex $box 3] < $ref_middle ? $box : [continue]} }]
set ref_upper [lmap box $reference { expr {[lindex $box 1] > $ref_middle ? $box : [continue]} }]

set die [$block getDieArea]
# The notch's corner is the outline's one point inside the bounding box
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set notch_x $x
        set notch_y $y
    }
}

set engine_y0 [lindex [extent $south_row 3] 1]
set engine_y1 [lindex [extent $north_row 1] 0]
set window_y0 [lindex [extent $north_row 3] 1]
set window_y1 [lindex [extent $ref_lower 1] 0]
set ref_y0 [lindex [extent $ref_lower 3] 1]
set ref_y1 [lindex [extent $ref_upper 1] 0]
set ref_x0 [lindex [extent $reference 0] 0]
set ref_x1 [lindex [extent $reference 2] 1]
set width [$die xMax]

set points {}
foreach step {1 3 5 7 9 11} {
    lappend points [list engine [expr {$width * $step / 12}] [expr {($engine_y0 + $engine_y1) / 2}]]
}
foreach step {1 3} {
    lappend points [list window [expr {$ref_x1 * $step / 4}] [expr {($window_y0 + $window_y1) / 2}]]
}
foreach step {1 3 5} {
    lappend points [list reference [expr {$ref_x0 + ($ref_x1 - $ref_x0) * $step / 6}] [expr {($ref_y0 + $ref_y1) / 2}]]
}
foreach step {1 3} {
    lappend points [list planner [expr {($ref_x1 + $notch_x) / 2}] [expr {$notch_y + ([$die yMax] - $notch_y) * $step / 4}]]
}

# The register port's pins and the pixel pins, by their mean place
proc pin_centre {pattern} {
    set xs {}
    set ys {}
    foreach bterm [$::block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} { error "no pin matches $pattern" }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
# The register port's logic lies on the rows just north of the south spectrum row, where its wires
# come up through the row's gap.
lassign [pin_centre axil_*] register_x -
set south_top [lindex [extent $south_row 3] 1]
foreach side {-1 1} {
    lappend points [list register [expr {$register_x + $side * [um 150.0]}] [expr {$south_top + [um 20.0]}]]
}
lassign [pin_centre pix_*] pixel_x pixel_y
lappend points [list pixel [expr {$pixel_x + [um 30.0]}] $pixel_y]

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cluster 0
set spares {}
foreach point $points {
    lassign $point region x y
    set ties {}
    set loads 0
    set offset 0
    foreach {master pins} $spare_mix {
        set name [format "spare_%02d_%d" $cluster [llength $spares]]
        set inst [new_cell $master $name [expr {$x + $offset}] $y {}]
        set offset [expr {$offset + [[$inst getMaster] getWidth]}]
        foreach pin $pins {
            if {$loads % $tie_fanout == 0} {
                set tie_name [format "spare_%02d_tie%d" $cluster [llength $ties]]
                set tie_net [new_net ${tie_name}_lo]
                set tie [new_cell sg13g2_tielo $tie_name [expr {$x - [um 4.0]}] [expr {$y + [llength $ties] * $row_height}] \
                    [list L_LO $tie_net]]
                $tie setDoNotTouch true
                lappend ties $tie_net
            }
            [$inst findITerm $pin] connect [lindex $ties end]
            incr loads
        }
        $inst setDoNotTouch true
        lappend spares $inst
    }
    note "spare cluster $cluster ($region) at ([microns $x], [microns $y]): [expr {[llength $spare_mix] / 2}] cells, [llength $ties] ties"
    incr cluster
}
note "spares: [llength $spares] cells in $cluster clusters"

proc die_top {x0 x1} {
    if {$x1 <= $::notch_x} { return [[$::block getDieArea] yMax] }
    return $::notch_y
}

proc on_outline {box} {
    set die [$::block getDieArea]
    expr {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax] || [$box yMin] <= [$die yMin]
          || [$box yMax] >= [die_top [$box xMin] [$box xMax]]
          || ([$box xMax] >= $::notch_x && [$box yMax] > $::notch_y)}
}

# PLACEMENT
# The new cells go to the nearest free sites, with every other cell locked; the fill is taken out
# first and laid again after. A logic cell whose side lies on the outline has its wells and implants
# 0.24 um past it, so it steps one site inward, away from that edge, and the legalizer finds it the
# nearest free place there.
remove_fillers
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set stepped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || $inst in $added || ![on_outline [$inst getBBox]]} continue
    set box [$inst getBBox]
    if {[$box xMin] <= [$die xMin]} {
        set step $site_width
    } elseif {[$box xMax] >= [$die xMax] || ([$box xMax] >= $notch_x && [$box yMax] > $notch_y)} {
        set step [expr {-$site_width}]
    } else {
        error "[$inst getName] lies on the outline's north or south edge, where no step within its row clears it"
    }
    lassign [$inst getLocation] x y
    lappend stepped [list $inst $x $y]
    $inst setLocation [expr {$x + $step}] $y
}
set free [concat $added [lmap entry $stepped { lindex $entry 0 }]]
set status {}
foreach inst [$block getInsts] { dict set status $inst [$inst getPlacementStatus] }
foreach inst [$block getInsts] {
    if {[dict get $status $inst] eq "PLACED" && $inst ni $free} { $inst setPlacementStatus LOCKED }
}
foreach entry $stepped { [lindex $entry 0] setPlacementStatus PLACED }
# A strip of one site along the west, east and notch edges keeps the legalizer from putting a
# stepped cell back
set strips [list \
    [odb::dbBlockage_create $block [$die xMin] [$die yMin] [expr {[$die xMin] + $site_width}] [$die yMax]] \
    [odb::dbBlockage_create $block [expr {[$die xMax] - $site_width}] [$die yMin] [$die xMax] $notch_y] \
    [odb::dbBlockage_create $block [expr {$notch_x - $site_width}] $notch_y $notch_x [$die yMax]]]
detailed_placement
foreach strip $strips { odb::dbBlockage_destroy $strip }
dict for {inst state} $status { if {$inst ni $added} { $inst setPlacementStatus $state } }
foreach inst $added {
    set box [$inst getBBox]
    puts $edits "place [$inst getName] [[$inst getMaster] getName] at ([microns [$box xMin]], [microns [$box yMin]])"
}
foreach entry $stepped {
    lassign $entry inst x y
    lassign [$inst getLocation] new_x new_y
    if {[on_outline [$inst getBBox]]} { error "[$inst getName] still lies on the outline after legalization" }
    puts $edits "step [$inst getName] from ([microns $x], [microns $y]) to ([microns $new_x], [microns $new_y])"
}
note "stepped [llength $stepped] logic cells off the outline"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# SHAPES AT THE OUTLINE
# Nothing of the block may lie outside its outline. Three kinds did:
# - The grid's TopMetal1 straps ran 0.22 um past the south and north edges, because they were drawn
#   to the outer edge of the rails' extents, and 0.63 um past the north edge where they landed the
#   stacks of the top row's rail, which lies on the edge. The straps and their pins are cut back to
#   the outline.
# - The top row of the upper band (x 1,729 to 2,367 um) holds only fill. Its outer rail, centred on
#   the north edge, and that rail's stacks serve no cell, so they go with the row's fill.
# - Fill cells at the ends of rows reach the outline, and a cell's wells and implants reach 0.24 um
#   past its sides. Fill that touches the outline is taken out.
# The logic cells that touched the outline have stepped off it in the placement above.
set edge_fill 0
set edge_cells {}
set top_row_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![on_outline [$inst getBBox]]} continue
    if {[[$inst getBBox] yMax] >= [die_top [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
        && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        incr top_row_cells
    }
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr edge_fill
    } else {
        lappend edge_cells [$inst getName]
    }
}
if {$top_row_cells} { error "$top_row_cells cells other than fill lie in a row on the north edge, whose rail must stay" }
if {[llength $edge_cells]} { error "logic cells still on the outline: [join $edge_cells {, }]" }
note "took out $edge_fill fill cells at the outline"

set cut_straps 0
set cut_shapes 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set top [die_top [$box xMin] [$box xMax]]
            if {[$box yMin] >= 0 && [$box yMax] <= $top} continue
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
                odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {max(0, [$box yMin])}] [$box xMax] \
                    [expr {min($top, [$box yMax])}] [$box getWireShapeType]
                incr cut_straps
            } else {
                if {[$box isVia]} {
                    set what "via [[expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}] getName]"
                } else {
                    set what "[[$box getTechLayer] getName] [$box getWireShapeType]"
                }
                puts $edits "remove $net_name $what at ([microns [$box xMin]], [microns [$box yMin]]) to ([microns [$box xMax]], [microns [$box yMax]])"
                incr cut_shapes
            }
            odb::dbSBox_destroy $box
        }
    }
    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
        set boxes [lmap box [$bpin getBoxes] { list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
        set outside 0
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            if {$y0 < 0 || $y1 > [die_top $x0 $x1]} { set outside 1 }
        }
        if {!$outside} continue
        set placement [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            odb::dbBox_create $bpin $layer $x0 [expr {max(0, $y0)}] $x1 [expr {min([die_top $x0 $x1], $y1)}]
        }
        $bpin setPlacementStatus $placement
    }
}
note "cut $cut_straps straps and their pins back to the outline, and took out $cut_shapes shapes of the top row's rail and stacks"

# ROUTING
# The new nets and the patched D are routed again, as the flow routes.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental -allow_congestion
set touched [list $clear_d]
foreach inst $free {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} { lappend touched $net }
    }
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
note "nets routed again: [llength $touched]"
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt

detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -droute_end_iter 64 \
    -bottom_routing_layer Metal1 -top_routing_layer Metal5
# Every placed cell but the fill is locked through the repair, as in the IR ECO
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
if {[llength [info procs after_detailed_route]]} {
    after_detailed_route
}
foreach inst $held { $inst setPlacementStatus PLACED }
check_antennas
close $edits

write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
write_verilog $::env(ECO_OUT).v

# REPORTS
set_extraction_rules_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
extract_parasitics -for_timing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 \
    > $::env(ECO_REPORTS)/paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(ECO_REPORTS)/hold.rpt
report_checks -path_delay max -through [get_pins eco_r35_clear/X] -digits 3 > $::env(ECO_REPORTS)/r35_setup.rpt
report_checks -path_delay min -through [get_pins eco_r35_clear/X] -digits 3 > $::env(ECO_REPORTS)/r35_hold.rpt
report_design_area
