# PLANNER NETS FROM THE NOTCH
# A stand-in for the chip: the block's abstract at the origin, and one top pin for each planner
# port on the far edges of the notch. Every planner net must route from the notch to the block's
# pin with no violation left, because that is the way in for the chip's own router.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(ABSTRACT_LEF)
read_liberty [lindex $::env(SLOW_LIBS) 0]

set block_master [[ord::get_db] findMaster $::env(TOP)]
set width [expr {[$block_master getWidth] / 1000.0}]
set height [expr {[$block_master getHeight] / 1000.0}]
set planner_ports {}
foreach mterm [$block_master getMTerms] {
    if {[string match plan_* [$mterm getName]]} { lappend planner_ports [$mterm getName] }
}
set planner_ports [lsort -dictionary $planner_ports]

# Top netlist, a port of the same name and width for each planner port of the block
set widths [dict create]
foreach port $planner_ports {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $port -> base bit
    set width_now [expr {$bit eq "" ? 0 : $bit + 1}]
    if {![dict exists $widths $base] || [dict get $widths $base] < $width_now} {
        dict set widths $base $width_now
    }
}
set top_verilog $::env(NOTCH_BUILD)/notch_top.v
set out [open $top_verilog w]
puts $out "module notch_top ([join [dict keys $widths] {, }]);"
dict for {base width_now} $widths {
    set first [lindex [lsearch -all -inline -glob $planner_ports "$base*"] 0]
    set direction [expr {[[$block_master findMTerm $first] getIoType] eq "INPUT" ? "input" : "output"}]
    puts $out "    $direction [expr {$width_now ? "\[[expr {$width_now - 1}]:0\] " : ""}]$base;"
}
puts $out "    $::env(TOP) u_block ("
puts $out [join [lmap base [dict keys $widths] { format "        .%s(%s)" $base $base }] ",\n"]
puts $out "    );"
puts $out "endmodule"
close $out
read_verilog $top_verilog
link_design notch_top

# The top is the block's bounding box, and the notch is free for the top's wires.
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
set block_inst [[ord::get_db_block] findInst u_block]
$block_inst setLocation 0 0
$block_inst setPlacementStatus FIRM
foreach row [[ord::get_db_block] getRows] { odb::dbRow_destroy $row }

# Top pins along the notch's north and east edges, Metal2 on the north edge and Metal3 on the east
set k 0
set nets $planner_ports
foreach net $nets {
    set step [expr {$k / 2}]
    if {$k % 2 == 0} {
        set x [expr {0.48 * round(($width - 1100.0 + 20.0 * $step) / 0.48)}]
        place_pin -pin_name $net -layer Metal2 -location [list $x [expr {$height - 0.36}]] -pin_size {0.2 0.72}
    } else {
        set y [expr {0.42 * round(($height - 780.0 + 14.0 * $step) / 0.42)}]
        place_pin -pin_name $net -layer Metal3 -location [list [expr {$width - 0.36}] $y] -pin_size {0.72 0.2}
    }
    incr k
}
set count [llength $nets]

set_routing_layers -signal Metal2-Metal5
if {[catch {global_route} message]} {
    puts $message
    error "the planner pins can't all be reached from the notch: the global route does not finish"
}
detailed_route -output_drc $::env(NOTCH_BUILD)/notch_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5

# Verdict
set violations 0
if {[file exists $::env(NOTCH_BUILD)/notch_drc.rpt]} {
    set report [open $::env(NOTCH_BUILD)/notch_drc.rpt]
    set violations [regexp -all {violation type} [read $report]]
    close $report
}
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getName] in $nets && [$net getWire] eq "NULL"} { incr unrouted }
}
puts "planner nets routed from the notch: [expr {$count - $unrouted}] of $count, router violations $violations"
if {$unrouted || $violations} {
    error "the planner pins can't all be reached from the notch"
}
