source flow/release_2_0/setup.tcl
open_stage 2_scan
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the cells, Metal5 straps across and TopMetal1 straps up; the chip's TopMetal2
# feeds the TopMetal1 straps at five taps a net. The rails join TopMetal1 through narrow stacks so
# that Metal2 to Metal4 keep their vertical tracks. The Metal5 straps alternate between the nets
# every five rows and run midway between two rails, clear of the stacks that rise from them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.4 -pitch 37.8 -offset 1.89
add_pdn_stripe -grid core -layer TopMetal1 -width 8.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The macros' supplies are upright Metal4 pins; the Metal5 straps cross and join them.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# HOT SPOTS OF THE GRID
# The first routed layouts dropped most in the engine channel's rows in front of the north
# spectrum row's pin edges, where the 64-bit buses of the macros meet the bunched clock buffers,
# and at the L's inner corner, whose straps end at the notch with the nearest tap 664 um away
# (run 16). Each of these windows gets a TopMetal1 strap in every gap between two straps, on the net
# of the strap west of it, running between the Metal5 straps of its net just outside the window. It
# joins the Metal5 straps that it crosses with the grid's own crossing via and every Metal1 rail of
# its net with the grid's own narrow stack, so each rail there gets a second stack between two of
# the old ones.
#
# With two butterfly units the first layout dropped most in the channel's upper half below the
# north row's second macro, where both units and the crossbar sit between the west and middle
# taps: 0.42% on VDD and 0.44% on VSS at (1,442, 835) and (1,292, 734) um, 0.16 and 0.18 points
# above the channel's median pin (run 22). A window of its own, from the first north macro's
# east edge to the third one's west edge and from the channel's middle to the pin edges' windows,
# takes the gaps there first, so it also serves the second macro's pin edge.
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }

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

# The shapes of one rail's stack up to TopMetal1, from the first one of the net, relative to its
# centre: vias by name, patches by layer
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

proc add_via {swire name x y} {
    set via [$::block findVia $name]
    if {$via eq "NULL"} { error "no via $name in the grid" }
    odb::dbSBox_create $swire $via $x $y STRIPE
}

set windows {}
set north {}
set south_top 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_1P_1024x64* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        lappend north [list [$box xMin] [$box xMax] [$box yMin]]
    } else {
        set south_top [expr {max($south_top, [$box yMax])}]
    }
}
set north [lsort -integer -index 0 $north]
if {[llength $north] != 4 || !$south_top} { error "the spectrum rows are not two rows of four" }
lassign [lindex $north 0] - first_east north_bottom
lassign [lindex $north 2] third_west
lappend windows [list "engine channel between the units" $first_east \
    [expr {($south_top + $north_bottom) / 2}] $third_west [expr {$north_bottom - [um 30.0]}]]
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_1P_1024x64* [[$inst getMaster] getName]] || [$inst getOrient] ne "R0"} continue
    set box [$inst getBBox]
    lappend windows [list "pin edge of [$inst getName]" [$box xMin] [expr {[$box yMin] - [um 100.0]}] \
        [$box xMax] [expr {[$box yMin] - [um 30.0]}]]
}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    set die [$block getDieArea]
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        lappend windows [list "inner corner" [expr {$x - [um 150.0]}] [expr {$y - [um 25.0]}] \
            [expr {$x + [um 35.0]}] [expr {$y + [um 50.0]}]]
    }
}
if {[llength $windows] != 6} {
    error "[llength $windows] windows found, not the engine channel, the four pin edges of the north spectrum row and the inner corner"
}

set spacing [[$tech findLayer TopMetal1] getSpacing]
set reach [um 40.0]
set straps {}
foreach net {VDD VSS} {
    foreach box [supply_boxes $net TopMetal1 STRIPE] { lappend straps [list $net {*}$box] }
    set template($net) [stack_template $net]
    set crossing($net) [crossing_via $net]
    set metal5($net) [supply_boxes $net Metal5 STRIPE]
    set rails($net) [supply_boxes $net Metal1 FOLLOWPIN]
}
set straps [lsort -integer -index 1 $straps]
set used {}
set added_straps 0
set added_stacks 0
foreach window $windows {
    lassign $window name spot_x0 spot_y0 spot_x1 spot_y1
    foreach west [lrange $straps 0 end-1] east [lrange $straps 1 end] {
        lassign $west net west_x0 west_y0 west_x1 west_y1
        lassign $east - east_x0 east_y0 east_x1 east_y1
        set width [expr {$west_x1 - $west_x0}]
        set centre [expr {($west_x1 + $east_x0) / 2}]
        if {$centre < $spot_x0 || $centre > $spot_x1 || $east_x0 - $west_x1 < $width + 2 * $spacing} continue
        if {[dict exists $used $west_x0]} continue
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
        dict set used $west_x0 1

        set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
        odb::dbSBox_create $swire [$tech findLayer TopMetal1] $x0 $y0 $x1 $y1 STRIPE
        incr added_straps
        foreach box $crossed {
            lassign $box m_x0 m_y0 m_x1 m_y1
            if {$m_x1 < $x1} { odb::dbSBox_create $swire [$tech findLayer Metal5] $m_x1 $m_y0 $x1 $m_y1 STRIPE }
            if {$m_x0 > $x0} { odb::dbSBox_create $swire [$tech findLayer Metal5] $x0 $m_y0 $m_x0 $m_y1 STRIPE }
            add_via $swire $crossing($net) $centre [expr {($m_y0 + $m_y1) / 2}]
        }
        foreach middle $joined {
            foreach piece $template($net) {
                if {[lindex $piece 0] eq "via"} {
                    add_via $swire [lindex $piece 1] $centre $middle
                } else {
                    lassign $piece layer p_x0 p_y0 p_x1 p_y1
                    odb::dbSBox_create $swire [$tech findLayer $layer] [expr {$centre + $p_x0}] [expr {$middle + $p_y0}] \
                        [expr {$centre + $p_x1}] [expr {$middle + $p_y1}] DRCFILL
                }
            }
            incr added_stacks
        }
    }
}
puts "hot spot straps: $added_straps TopMetal1 straps and $added_stacks rail stacks in [llength $windows] windows"

# SHAPES AT THE OUTLINE
# pdngen draws the TopMetal1 straps to the rails' outer edges, 0.22 um past the south and north
# edges, and the top row of the upper band has its outer rail, with that rail's stacks, centred on
# the north edge. The straps and their pins are cut back to the outline. The rail and its stacks
# serve no cell, since the floorplan keeps that row empty, and they go.
set die [$block getDieArea]
set notch_point {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} { set notch_point $point }
}
lassign $notch_point notch_x notch_y
proc die_top {x0 x1} {
    if {$x1 <= $::notch_x} { return [[$::block getDieArea] yMax] }
    return $::notch_y
}
set cut_straps 0
set top_row_shapes 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set top [die_top [$box xMin] [$box xMax]]
            if {[$box yMin] >= 0 && [$box yMax] <= $top} continue
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
                if {[$box yMax] <= [$die yMax] || [$box xMax] > $notch_x} {
                    error "$net_name: a shape at ([$box xMin], [$box yMin]) lies past the outline away from the north edge's top row"
                }
                odb::dbSBox_destroy $box
                incr top_row_shapes
                continue
            }
            odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {max(0, [$box yMin])}] [$box xMax] \
                [expr {min($top, [$box yMax])}] [$box getWireShapeType]
            odb::dbSBox_destroy $box
            incr cut_straps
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
puts "straps cut back to the outline: $cut_straps, shapes of the top row's rail and stacks taken out: $top_row_shapes"

# Every shape of both nets, the macros' pins among them, must join the grid.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_grid
