# SPARE CELLS
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "net $name exists already" }
    return $net
}

# $(pins): pin and net pairs
proc new_cell {master name x y pins} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "cell $name exists already" }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
    return $inst
}

proc um {value} { expr {round($value * [$::block getDbUnitsPerMicron])} }
proc microns {value} { format %.2f [expr {$value / double([$::block getDbUnitsPerMicron])}] }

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
    puts "spare cluster $cluster ($region) at ([microns $x], [microns $y]): [expr {[llength $spare_mix] / 2}] cells, [llength $ties] ties"
    incr cluster
}
puts "spares: [llength $spares] cells in $cluster clusters"

