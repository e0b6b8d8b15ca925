source flow/release_2_0/setup.tcl

# Behind the tree, port budgets count from the tree's mean arrival.
if {$::env(ROUTE_INPUT) ne "6_placed"} {
    set ::clock_tree_built 1
}
open_stage $::env(ROUTE_INPUT)
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]

# GLOBAL ROUTE
# Signals and clocks on Metal2 to Metal5. Over the cell rows Metal2 keeps most of its tracks for
# pin access and Metal3 half of its tracks for the short hops between rows. The gaps between SRAMs
# hold no cells, so there Metal2 carries the nets that cross the SRAM rows as fully as Metal4.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Runs of rows with the same span merge into one box of reduced Metal2.
set spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
}
dict for {span heights} $spans {
    set heights [lsort -integer -index 0 $heights]
    set start [lindex $heights 0 0]
    set end [lindex $heights 0 1]
    foreach height [concat [lrange $heights 1 end] [list {-1 -1}]] {
        if {[lindex $height 0] == $end} {
            set end [lindex $height 1]
            continue
        }
        set region [lmap v [list [lindex $span 0] $start [lindex $span 1] $end] { expr {$v / 1000.0} }]
        set_global_routing_region_adjustment $region -layer Metal2 -adjustment 0.65
        lassign $height start end
    }
}
file mkdir $::env(BUILD)/reports
global_route -congestion_report_file $::env(BUILD)/reports/congestion.rpt -allow_congestion \
    -guide_file $::env(BUILD)/7_groute.guide

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 \
    > $::env(BUILD)/reports/groute_paths.rpt

# A placement before the tree is only judged here.
if {$::env(ROUTE_INPUT) eq "6_placed"} {
    save_stage 7_groute
    exit
}

# REPAIR
# Setup reads worse on global routes than on the placement's estimates, and hold cells from the
# tree stage may need resizing on real wire lengths. The routes are updated for what changes.
global_route -start_incremental
repair_design -case_ports -cap_margin 11
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1

# Setup read on global routes is still below what the extracted routes give, so the slack above the
# margin here goes back to area: the repair sizes down and takes out buffers on paths that keep
# it, which took 11,000 um2 off run 20's layout at this stage.
repair_timing -recover_power 100

# Every input port gets its diode once the repairs have placed its first cell (flow/release_2_0/port_diodes.tcl).
source flow/release_2_0/port_diodes.tcl
add_port_diodes
detailed_placement
# The incremental route writes a congestion report and a guide file of its own, so that its overflow
# can be read apart from the first route's (as run 18 asked of release 1.1's ECO route).
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_repaired.rpt \
    -guide_file $::env(BUILD)/9_groute.guide

# ANTENNAS
# Diodes go on the nets whose global routes break the ratios, with 30% in hand for the detailed
# route's own wire lengths.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement
global_connect

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 \
    > $::env(BUILD)/reports/groute_tree_paths.rpt
report_design_area
check_port_diodes

save_stage 9_groute
