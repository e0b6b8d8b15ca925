source flow/release_2_0/setup.tcl

# DENSITY
# The target density is the utilization over the L (macros and cells over the L's own area, not
# its bounding box) with ten points added for the tree, hold and repair cells still to come.
proc l_area {} {
    set outline [[ord::get_db_block] getDieAreaPolygon]
    set points [$outline getPoints]
    set area 0.0
    foreach a $points b [concat [lrange $points 1 end] [list [lindex $points 0]]] {
        lassign $a ax ay
        lassign $b bx by
        set area [expr {$area + $ax * double($by) - $bx * double($ay)}]
    }
    expr {abs($area) / 2.0e6}
}

proc utilization {} {
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / 1.0e6}]
        if {[$master isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}] }
    }
    list $cells $macros [expr {($cells + $macros) / [l_area]}]
}

if {$::env(PLACE_STEP) eq "global"} {
    # FIRST PLACEMENT
    # A quick placement by wire length alone, which the scan chains are stitched from.
    open_stage 3_grid
    set block [ord::get_db_block]

    # PIN-EDGE REGISTERS
    # Each SRAM's read data goes straight into a register of its wrapper, which the read path
    # (about 0.9 ns left after the macro's clock to output) needs at the pin edge. Those registers
    # are held to the four rows in front of the macro's pins, just beyond the halo.
    set halo [expr {round(40.0 * 1000)}]
    set depth [expr {round(4 * 3.78 * 1000)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} {
            set edge [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $halo + $depth}]]
        } else {
            set edge [list [$box xMin] [expr {[$box yMin] - $halo - $depth}] [$box xMax] [expr {[$box yMin] - $halo}]]
        }
        set region [odb::dbRegion_create $block "pin_edge_[$inst getId]"]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region {*}$edge
        set group [odb::dbGroup_create $region "pin_edge_[$inst getId]"]
        set wrapper [string range [$inst getName] 0 end-[string length ".u_macro"]]
        set held 0
        foreach cell [$block getInsts] {
            if {[string first "$wrapper.dout" [$cell getName]] == 0} {
                $group addInst $cell
                incr held
            }
        }
        if {$held != 64} {
            error "[$inst getName]: $held read data registers found, not 64"
        }
    }

    lassign [utilization] cells macros used
    set density [expr {$used + 0.10}]
    puts [format "utilization over the L %.3f (cells %.0f um2, macros %.0f um2, L %.0f um2), density %.3f" \
        $used $cells $macros [l_area] $density]
    global_placement -density $density
    save_stage 4_global
    exit
}

# PLACEMENT
open_stage 5_stitched
set block [ord::get_db_block]
if {[llength [info procs placement_settings]]} {
    placement_settings
}

# Each tie gets a load of its own for the placement, and every port that switches a buffer of its
# own. The inputs under case analysis (scan_en, test_mode, mbist_en) get theirs from repair below.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
buffer_ports -inputs -outputs

lassign [utilization] cells macros used
set density [expr {$used + 0.10}]
puts [format "utilization over the L %.3f (cells %.0f um2, macros %.0f um2, L %.0f um2), density %.3f" \
    $used $cells $macros [l_area] $density]
# The placement goes by wire length alone. Placed by timing, the layout tool buffers and sizes every
# net twice ahead of the repairs below, and release 1.1 carried 49,000 um2 of that (run 19); the
# repairs reach the same slack from here with 17,000 um2 less.
global_placement -density $density

# SHARED TIE CELLS
# Every register without a reset holds its RESET_B high through a tie cell. Once the repairs have
# placed the loads, the loads of each 50 um square share one tie for every eight of them, the
# kit's fanout limit, placed at their pins' middle, so no load lies more than 71 um from its tie.
# Squares of 30 um left most ties with fewer than four loads (1,715 ties for 6,629 loads in
# release 1.1). The shared ties and their nets are kept from later repairs, which would otherwise
# merge ties over any distance or split them again.
proc share_ties {master port fanout square} {
    set block [ord::get_db_block]
    set loads {}
    set ties [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {
        list $inst [[$inst getMaster] getName]
    }] $master]
    foreach tie $ties {
        set inst [lindex $tie 0]
        set net [[$inst findITerm $port] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} { lappend loads $iterm }
        }
        foreach iterm [$net getITerms] { $iterm disconnect }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }

    set squares [dict create]
    foreach iterm $loads {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set key [list [expr {int($x / ($square * 1000))}] [expr {int($y / ($square * 1000))}]]
        dict lappend squares $key [list $y $x $iterm]
    }

    set count 0
    set tie_master [[ord::get_db] findMaster $master]
    foreach key [lsort -dictionary [dict keys $squares]] {
        set members [lsort -real -index 1 [lsort -real -index 0 [dict get $squares $key]]]
        for {set first 0} {$first < [llength $members]} {incr first $fanout} {
            set group [lrange $members $first [expr {$first + $fanout - 1}]]
            set tie [odb::dbInst_create $block $tie_master "shared_tie_$count"]
            set net [odb::dbNet_create $block "shared_tie_net_$count"]
            [$tie findITerm $port] connect $net
            set sum_x 0
            set sum_y 0
            foreach member $group {
                lassign $member y x iterm
                $iterm connect $net
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $tie setPlacementStatus PLACED
            $tie setDoNotTouch 1
            $net setDoNotTouch 1
            incr count
        }
    }
    puts "tie cells: $count $master for [llength $loads] loads, at most $fanout loads in a $square um square"
}

# REPAIR
# scan_en is held by case analysis in the functional constraints but still needs its own buffer
# tree to every scan cell, so ports under case analysis are repaired too.
# The sign-off times the slow corner on 1.12 times the extracted capacitance, so every repair of
# the limits keeps 11% of each capacitance limit in hand (1 - 1 / 1.12). Without it one buffer of
# run 20 drove 311.5 fF at sign-off against the limit of 300 fF.
estimate_parasitics -placement
repair_design -case_ports -cap_margin 11
repair_tie_fanout sg13g2_tielo/L_LO
detailed_placement

# Long wires that legalization stretched are sized and buffered again against setup, and the
# slack left above that goes back to area.
estimate_parasitics -placement
repair_timing -setup
repair_timing -recover_power 100
detailed_placement

# The loads are shared out among the ties once the repairs have moved them, and the ties find
# their sites among the placed cells.
share_ties sg13g2_tiehi L_HI 8 50.0
detailed_placement
check_placement
global_connect

# CHECKS
# Every register and output is timed, and every supply pin is on its net.
with_output_to_variable open_ends { check_setup -verbose -unconstrained_endpoints }
if {[string trim $open_ends] ne ""} {
    error "unconstrained endpoints after placement:\n$open_ends"
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
file mkdir $::env(BUILD)/reports
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end > $::env(BUILD)/reports/place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $::env(BUILD)/reports/place_paths.rpt
report_design_area
lassign [utilization] cells macros used
puts [format "utilization over the L %.3f" $used]

save_stage 6_placed
write_verilog $::env(BUILD)/6_placed.v
