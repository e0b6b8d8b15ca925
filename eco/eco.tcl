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

# HOT SPOTS
# One window a line, from the frozen database's own IR maps: name, x0, y0, x1, y1 in um.
set spots {}
set handle [open $::env(ECO_SPOTS)]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string match "name\t*" $line]} continue
    set fields [split $line \t]
    lappend spots [list [lindex $fields 0] {*}[lmap value [lrange $fields 1 4] { um $value }]]
}
close $handle
if {![llength $spots]} {
    error "no hot spots in $::env(ECO_SPOTS)"
}

# GRID AS BUILT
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

# The shapes of one rail's stack up to TopMetal1, taken from the first one of the net in the grid,
# relative to its centre: vias by name, patches by layer.
proc stack_template {net_name} {
    set boxes [concat {*}[lmap swire [[$::block findNet $net_name] getSWires] { $swire getWires }]]
    foreach box $boxes {
        if {[$box isVia] && [[[$box getBlockVia] getBottomLayer] getName] eq "Metal1"} {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            break
        }
    }
    set template {}
    foreach box $boxes {
        if {([$box xMin] + [$box xMax]) / 2 != $x || ([$box yMin] + [$box yMax]) / 2 != $y} continue
        if {[$box isVia]} {
            lappend template [list via [[$box getBlockVia] getName]]
        } elseif {[$box getWireShapeType] eq "DRCFILL"} {
            lappend template [list [[$box getTechLayer] getName] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
                [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
        }
    }
    if {[llength [lsearch -all -index 0 $template via]] < 5} {
        error "no stack from Metal1 to TopMetal1 found on $net_name"
    }
    return $template
}

# The via that joins a Metal5 strap to a TopMetal1 strap where they cross
proc crossing_via {net_name} {
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {[[$via getBottomLayer] getName] eq "Metal5" && [[$via getTopLayer] getName] eq "TopMetal1"
                && [$box getDY] > [um 2.0]} {
                return [$via getName]
            }
        }
    }
    error "no Metal5 to TopMetal1 crossing via on $net_name"
}

# New metal on Metal2 to Metal5, which signal wires may cross, kept by layer in squares of 5 um
set new_metal {}
set bucket [um 5.0]
proc note_metal {layer x0 y0 x1 y1} {
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} return
    for {set i [expr {$x0 / $::bucket}]} {$i <= $x1 / $::bucket} {incr i} {
        for {set j [expr {$y0 / $::bucket}]} {$j <= $y1 / $::bucket} {incr j} {
            dict lappend ::new_metal "$layer,$i,$j" [list $x0 $y0 $x1 $y1]
        }
    }
}

proc add_box {swire layer x0 y0 x1 y1 type} {
    odb::dbSBox_create $swire [$::tech findLayer $layer] $x0 $y0 $x1 $y1 $type
    note_metal $layer $x0 $y0 $x1 $y1
}

proc add_via {swire name x y} {
    set via [$::block findVia $name]
    if {$via eq "NULL"} { error "no via $name in the grid" }
    odb::dbSBox_create $swire $via $x $y STRIPE
    foreach box [$via getBoxes] {
        note_metal [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
}

# ADDED STRAPS AND VIAS
# In each window every gap between two TopMetal1 straps gets a strap of the same width, on the net of
# the strap west of it, from the Metal5 strap of its net below the window to the one above. Metal5
# straps of its net that stop short of it, as at the notch, are carried on to its far edge. It joins
# the Metal5 straps it crosses with the grid's crossing via and every Metal1 rail of its net with the
# grid's own narrow stack, which puts a second stack on each rail between two of the old ones.
set spacing [[$tech findLayer TopMetal1] getSpacing]
set reach [um 40.0]
set straps {}
foreach net {VDD VSS} {
    foreach box [supply_boxes $net TopMetal1 STRIPE] { lappend straps [list $net {*}$box] }
    set template($net) [stack_template $net]
    set crossing($net) [crossing_via $net]
}
set straps [lsort -integer -index 1 $straps]
foreach net {VDD VSS} {
    set metal5($net) [supply_boxes $net Metal5 STRIPE]
    set rails($net) [supply_boxes $net Metal1 FOLLOWPIN]
}
set used {}
set areas {}
set added_straps 0
set added_stacks 0
foreach spot $spots {
    lassign $spot name spot_x0 spot_y0 spot_x1 spot_y1
    foreach west [lrange $straps 0 end-1] east [lrange $straps 1 end] {
        lassign $west net west_x0 west_y0 west_x1 west_y1
        lassign $east - east_x0 east_y0 east_x1 east_y1
        set width [expr {$west_x1 - $west_x0}]
        set centre [expr {($west_x1 + $east_x0) / 2}]
        if {$centre < $spot_x0 || $centre > $spot_x1 || $east_x0 - $west_x1 < $width + 2 * $spacing} continue
        if {[dict exists $used $west_x0 $name]} continue
        set x0 [expr {$centre - $width / 2}]
        set x1 [expr {$x0 + $width}]
        set floor [expr {max($west_y0, $east_y0)}]
        set ceiling [expr {min($west_y1, $east_y1)}]
        set y0 [expr {max($spot_y0, $floor)}]
        set y1 [expr {min($spot_y1, $ceiling)}]
        if {$y1 <= $y0} continue

        # Ends on the nearest Metal5 straps of the net that reach it, outside the window
        set reaching [lmap box $metal5($net) {
            lassign $box m_x0 m_y0 m_x1 m_y1
            expr {$m_x0 <= $x0 + $reach && $m_x1 >= $x1 - $reach ? $box : [continue]}
        }]
        set below [lmap box $reaching { expr {[lindex $box 3] <= $y0 && [lindex $box 1] >= $floor ? [lindex $box 1] : [continue]} }]
        set above [lmap box $reaching { expr {[lindex $box 1] >= $y1 && [lindex $box 3] <= $ceiling ? [lindex $box 3] : [continue]} }]
        if {[llength $below]} { set y0 [tcl::mathfunc::max {*}$below] }
        if {[llength $above]} { set y1 [tcl::mathfunc::min {*}$above] }
        set crossed [lmap box $reaching { expr {[lindex $box 1] >= $y0 && [lindex $box 3] <= $y1 ? $box : [continue]} }]
        set joined [lmap rail $rails($net) {
            lassign $rail r_x0 r_y0 r_x1 r_y1
            set middle [expr {($r_y0 + $r_y1) / 2}]
            expr {$r_x0 <= $x0 && $r_x1 >= $x1 && $middle - [um 1.0] >= $y0 && $middle + [um 1.0] <= $y1 ? $middle : [continue]}
        }]
        # A strap over no cell row would carry nothing
        if {![llength $joined]} continue
        dict set used $west_x0 $name 1

        set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
        add_box $swire TopMetal1 $x0 $y0 $x1 $y1 STRIPE
        lappend areas [list [expr {$x0 - $reach}] $y0 [expr {$x1 + $reach}] $y1]
        incr added_straps
        puts $edits "strap $net TopMetal1 x [microns $x0] to [microns $x1] y [microns $y0] to [microns $y1] ($name)"

        foreach box $crossed {
            lassign $box m_x0 m_y0 m_x1 m_y1
            if {$m_x1 < $x1} {
                add_box $swire Metal5 $m_x1 $m_y0 $x1 $m_y1 STRIPE
                puts $edits "strap $net Metal5 carried from x [microns $m_x1] to [microns $x1] at y [microns $m_y0]"
            }
            if {$m_x0 > $x0} {
                add_box $swire Metal5 $x0 $m_y0 $m_x0 $m_y1 STRIPE
                puts $edits "strap $net Metal5 carried from x [microns $m_x0] to [microns $x0] at y [microns $m_y0]"
            }
            add_via $swire $crossing($net) $centre [expr {($m_y0 + $m_y1) / 2}]
        }

        foreach middle $joined {
            foreach piece $template($net) {
                if {[lindex $piece 0] eq "via"} {
                    add_via $swire [lindex $piece 1] $centre $middle
                } else {
                    lassign $piece layer p_x0 p_y0 p_x1 p_y1
                    add_box $swire $layer [expr {$centre + $p_x0}] [expr {$middle + $p_y0}] \
                        [expr {$centre + $p_x1}] [expr {$middle + $p_y1}] DRCFILL
                }
            }
            incr added_stacks
        }
    }
}
puts $edits "added $added_straps straps and $added_stacks stacks"
puts "added $added_straps straps and $added_stacks stacks"

# GLOBAL ROUTE
# As the flow sets it, so that the routes of the nets touched below are updated on the same terms.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental -allow_congestion

# SPREAD CLOCK BUFFERS
# In the windows at the SRAM pin edges, clock buffers whose centres lie within the pitch of another
# are bunches. Each bunch is laid out again at that pitch about its own centre, every second buffer
# two rows further into the channel, and the legalizer then finds each its nearest free sites while
# every other cell is locked. The fillers are taken out first, which gives the room, and put back after.
set pitch [um 12.0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
remove_fillers
set status {}
foreach inst [$block getInsts] { dict set status $inst [$inst getPlacementStatus] }

set clock_buffers {}
foreach spot $spots {
    lassign $spot name spot_x0 spot_y0 spot_x1 spot_y1
    if {![string match "pin edge*" $name]} continue
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= $spot_x0 && $x <= $spot_x1 && $y >= $spot_y0 && $y <= $spot_y1} {
            lappend clock_buffers [list $inst $x $y $spot_y0]
        }
    }
}

set bunches {}
set left $clock_buffers
while {[llength $left]} {
    set bunch [list [lindex $left 0]]
    set left [lrange $left 1 end]
    for {set grown 1} {$grown} {} {
        set grown 0
        foreach other $left {
            foreach member $bunch {
                if {hypot([lindex $other 1] - [lindex $member 1], [lindex $other 2] - [lindex $member 2]) < $pitch} {
                    lappend bunch $other
                    set left [lsearch -all -inline -not -exact $left $other]
                    set grown 1
                    break
                }
            }
        }
    }
    if {[llength $bunch] > 1} { lappend bunches [lsort -real -index 1 $bunch] }
}

set moved {}
foreach bunch $bunches {
    set count [llength $bunch]
    set centre [expr {[tcl::mathop::+ {*}[lmap member $bunch { lindex $member 1 }]] / double($count)}]
    foreach member $bunch index [lsearch -all $bunch *] {
        lassign $member inst x y floor
        set box [$inst getBBox]
        set target_x [expr {round($centre + ($index - ($count - 1) / 2.0) * $pitch)}]
        set target_y [expr {max($floor, $y - ($index % 2) * 2 * $row_height)}]
        $inst setLocation [expr {$target_x - [$box getDX] / 2}] [expr {$target_y - [$box getDY] / 2}]
        $inst setPlacementStatus PLACED
        lappend moved [list $inst $x $y]
    }
}
foreach inst [$block getInsts] {
    if {[dict get $status $inst] eq "PLACED" && [lsearch -index 0 $moved $inst] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {inst state} $status { $inst setPlacementStatus $state }

set touched {}
foreach entry $moved {
    lassign $entry inst x y
    set box [$inst getBBox]
    set new_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set new_y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $edits "move [$inst getName] ([microns $x], [microns $y]) to ([microns $new_x], [microns $new_y])"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $net 1 }
    }
}
puts $edits "spread [llength $moved] clock buffers in [llength $bunches] bunches"
puts "spread [llength $moved] clock buffers in [llength $bunches] bunches"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# WIRES IN THE WAY
# A signal net is routed again where any of its wires or vias comes within the margin of the new
# metal, and so is every net of a moved buffer.
set margin [um 0.4]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set crossed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched $net]} continue
    set wire [$net getWire]
    set extent [$wire getBBox]
    set near 0
    foreach area $areas {
        lassign $area a_x0 a_y0 a_x1 a_y1
        if {[$extent xMin] < $a_x1 && $a_x0 < [$extent xMax] && [$extent yMin] < $a_y1 && $a_y0 < [$extent yMax]} {
            set near 1
            break
        }
    }
    if {!$near} continue
    set hit 0
    $walker begin $wire
    while {!$hit && [$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        set x0 [expr {[$shape xMin] - $margin}]
        set y0 [expr {[$shape yMin] - $margin}]
        set x1 [expr {[$shape xMax] + $margin}]
        set y1 [expr {[$shape yMax] + $margin}]
        foreach layer $layers {
            for {set i [expr {$x0 / $bucket}]} {!$hit && $i <= $x1 / $bucket} {incr i} {
                for {set j [expr {$y0 / $bucket}]} {!$hit && $j <= $y1 / $bucket} {incr j} {
                    if {![dict exists $new_metal "$layer,$i,$j"]} continue
                    foreach box [dict get $new_metal "$layer,$i,$j"] {
                        lassign $box b_x0 b_y0 b_x1 b_y1
                        if {$b_x0 < $x1 && $x0 < $b_x1 && $b_y0 < $y1 && $y0 < $b_y1} {
                            set hit 1
                            break
                        }
                    }
                }
            }
        }
    }
    if {$hit} {
        dict set touched $net 1
        incr crossed
    }
}
dict for {net -} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts $edits "nets routed again: [dict size $touched], $crossed of them in the way of the new metal"
puts "nets routed again: [dict size $touched], $crossed of them in the way of the new metal"
close $edits

global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt

# DETAILED ROUTE
# As the flow's routed stage: Metal1 to Metal5, then the stage's clean-up and hold repair on
# extracted wires where the tool has that hook.
detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -droute_end_iter 64 \
    -bottom_routing_layer Metal1 -top_routing_layer Metal5
# The repair's own legalization moved two cells of the frozen database beside its hold buffers in
# the first ECO on the frozen outline, so every placed cell but the fill is locked through it and
# only the repair's new cells find room among the fill.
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

# Written before any extraction, which drops the router's patches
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
report_design_area
