source flow/setup.tcl
open_stage 6_placed
set block [ord::get_db_block]

# Mean late arrival at the slow corner over the register clock pins of one clock, less the
# clock's late source latency, which is the arrival at its port
proc register_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_register_clock==1"] {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$sum / $count - [get_property [get_ports $clock] arrival_max_rise]}
}

proc pin_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

# CLOCK TREE
# The kit's fanout limit of eight binds the tree too, so leaves are clustered by eight. The skew
# bound keeps the builder from spending the 0.6 ns skew target on timing.
# Clock nets keep the default routing rule. With the builder's double spacing on the upper half of
# the tree, the sign-off's extraction read those nets 3 to 10% above the layout tool's, so a branch
# to an SRAM arrived 41 ps later at sign-off and the routed timing read hold at the slow corner
# 26 ps better than the sign-off (run 22).
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
    -sink_clustering_size 8 -max_skew 0.3 -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM LEAD
# At 8.333 ns the 1024x64 SRAM's clock to DOUT, 7.7 ns at the slow corner with the late derate,
# leaves its read path no slack when the SRAM is clocked with its read registers. Each SRAM clock
# pin therefore leads the earliest of its read registers by at least 0.42 ns, which leaves the
# read path about +0.15 ns after the clock paths' derates. Where the builder's leaf gives less, the
# SRAM's two clock pins move up the tree to the lowest branch from which a buffer of their own,
# placed by the pins, reaches them early enough, and an old leaf buffer goes if nothing else hangs
# on it. The buffer climbs a level more while the lead, timed again, stays short. A branch is a tree
# level of 0.2 to 0.4 ns, so the lead ends between 0.42 and 1.0 ns. The SRAM's inputs give up as
# much setup (at least 2.9 ns is left) and need less hold delay. The routed tree read a lead 0.16 ns
# shorter than this stage's estimate of it (u_spec[3] in release 3.2's first layout: 0.421 ns here,
# 0.264 ns routed), so every estimate is held to 0.15 ns above the minimum, which one more level
# still keeps under 1.0 ns.
set lead_min 0.57
set lead_aim 0.61
set lead_buffer_delay 0.20

proc sram_readers {macro} {
    set wrapper [string range $macro 0 end-[string length ".u_macro"]]
    get_pins -of_objects [get_cells "$wrapper.dout*"] -filter "is_register_clock==1"
}

proc sram_lead {macro} {
    set target [tcl::mathfunc::min {*}[lmap pin [sram_readers $macro] { get_property $pin arrival_max_rise }]]
    expr {$target - [pin_arrival $macro/A_CLK]}
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# the net that feeds a clock net's buffer, with the arrival at that buffer's input
proc parent_branch {net macro} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        error "no clock buffer above $macro/A_CLK on [$net getName]"
    }
    set buffer [[$driver getInst] getName]
    list [[[$driver getInst] findITerm A] getNet] [get_property [get_pins $buffer/A] arrival_max_rise]
}

set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getName
}]
set moved 0
foreach macro $macros {
    set inst [$block findInst $macro]
    set lead [sram_lead $macro]
    if {$lead >= $lead_min + 0.03} continue

    # the lowest branch early enough
    set clock_pin [$inst findITerm A_CLK]
    set arrival [pin_arrival $macro/A_CLK]
    set wanted [expr {$arrival - ($lead_aim - $lead) - $lead_buffer_delay}]
    set branch [parent_branch [$clock_pin getNet] $macro]
    while {[lindex $branch 1] > $wanted} {
        set branch [parent_branch [lindex $branch 0] $macro]
    }
    set branch [lindex $branch 0]

    # a buffer of its own from that branch
    set leaves {}
    foreach pin [list $clock_pin [$inst findITerm A_BIST_CLK]] {
        set pin_leaf [$pin getNet]
        if {$pin_leaf ni $leaves} { lappend leaves $pin_leaf }
        $pin disconnect
        $pin connect $branch
    }
    set dbu [$block getDbUnitsPerMicron]
    set pin_box [$clock_pin getBBox]
    set macro_box [$inst getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set outside [expr {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y ? -6.0 : 6.0}]
    insert_buffer -load_pins [get_pins [list $macro/A_CLK $macro/A_BIST_CLK]] -buffer_cell sg13g2_buf_4 \
        -buffer_name sram_lead -net_name sram_lead \
        -location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double($pin_y) / $dbu + $outside}]]
    set own [$clock_pin getNet]
    $own setSigType CLOCK

    # one level further up while the buffer's estimate fell short
    set feed [[driver_iterm $own] getInst]
    for {set climb 0} {[sram_lead $macro] < $lead_min && $climb < 2} {incr climb} {
        set upper [lindex [parent_branch $branch $macro] 0]
        [$feed findITerm A] disconnect
        [$feed findITerm A] connect $upper
        set branch $upper
        estimate_parasitics -placement
    }
    foreach pin_leaf $leaves {
        if {[llength [$pin_leaf getITerms]] == 1 && [llength [$pin_leaf getBTerms]] == 0} {
            set old [[driver_iterm $pin_leaf] getInst]
            [$old findITerm A] disconnect
            odb::dbInst_destroy $old
            odb::dbNet_destroy $pin_leaf
        }
    }
    incr moved
}
detailed_placement
estimate_parasitics -placement

# Legalizing moves buffers and registers a little, so a lead that ends short climbs a level more.
foreach macro $macros {
    if {[sram_lead $macro] >= $lead_min} continue
    set feed [[driver_iterm [[[$block findInst $macro] findITerm A_CLK] getNet]] getInst]
    if {![string match sram_lead* [$feed getName]]} continue
    set upper [lindex [parent_branch [[$feed findITerm A] getNet] $macro] 0]
    [$feed findITerm A] disconnect
    [$feed findITerm A] connect $upper
    estimate_parasitics -placement
}
set leads [lmap macro $macros { sram_lead $macro }]
puts [format "SRAM clocks ahead of their read registers: %.3f to %.3f ns, %d moved up the tree" \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $moved]

# AXIL_CLK BALANCE
# axil_clk is timed as related to clk_core, so its short tree is delayed at the root until its
# registers arrive with the core registers. The added buffers sit by the clock port.
set core [register_arrival clk_core]
set root [$block findNet axil_clk]
set port_box [[lindex [$root getBTerms] 0] getBBox]
set near [list [expr {[$port_box xMin] / 1000.0}] [expr {[$port_box yMax] / 1000.0 + 8.0}]]
set added 0
while {[set gap [expr {$core - [register_arrival axil_clk]}]] > 0.08 && $added < 24} {
    insert_buffer -net $root -buffer_cell sg13g2_buf_2 -buffer_name axil_delay -net_name axil_delay \
        -location $near
    incr added
    estimate_parasitics -placement
}
puts [format "axil_clk: %d root buffers, registers %.3f ns against clk_core %.3f ns, source %.3f ns" \
    $added [register_arrival axil_clk] $core [get_property [get_ports axil_clk] arrival_max_rise]]
detailed_placement

# PORT BUFFERS
# The placement's port buffering passes over inputs under case analysis. scan_en and test_mode get
# buffer trees from repair, but mbist_en drives only its synchronizer, so it gets its buffer here.
# Repair removes a lone buffer on a path it judges short, so these are kept from it.
foreach name {test_mode scan_en mbist_en} {
    set net [$block findNet $name]
    set loads [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[llength [lsearch -all -inline -not -glob $loads sg13g2_buf_*]]} {
        set pin_box [[lindex [$net getBTerms] 0] getBBox]
        set buffer [insert_buffer -net $name -buffer_cell sg13g2_buf_2 -buffer_name port_buffer -net_name port_buffer \
            -location [list [expr {[$pin_box xMin] / 1000.0}] [expr {[$pin_box yMax] / 1000.0 + 8.0}]]]
        $buffer setDoNotTouch 1
    }
}
detailed_placement

# SPREAD CLOCK BUFFERS
# In front of the north spectrum row's pin edges the leaf buffers of the read registers bunch, and
# with the macros' 64-bit buses they made the worst drop of the first routed layouts (run 16). Clock
# buffers whose centres lie within 12 um of another there are bunches. Each bunch is laid out again
# at that pitch about its own centre, every second buffer two rows further into the channel, and
# the legalizer finds each its nearest free site.
set pitch [expr {round(12.0 * [$block getDbUnitsPerMicron])}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set windows {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_1P_1024x64* [[$inst getMaster] getName]] || [$inst getOrient] ne "R0"} continue
    set box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    lappend windows [list [$box xMin] [expr {[$box yMin] - 100 * $dbu}] [$box xMax] [expr {[$box yMin] - 30 * $dbu}]]
}
set clock_buffers {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            lappend clock_buffers [list $inst $x $y $y0]
            break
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
set spread 0
foreach bunch $bunches {
    set count [llength $bunch]
    set centre [expr {[tcl::mathop::+ {*}[lmap member $bunch { lindex $member 1 }]] / double($count)}]
    foreach member $bunch index [lsearch -all $bunch *] {
        lassign $member inst x y floor
        set box [$inst getBBox]
        set target_x [expr {round($centre + ($index - ($count - 1) / 2.0) * $pitch)}]
        set target_y [expr {max($floor, $y - ($index % 2) * 2 * $row_height)}]
        $inst setLocation [expr {$target_x - [$box getDX] / 2}] [expr {$target_y - [$box getDY] / 2}]
        incr spread
    }
}
puts "spread $spread clock buffers in [llength $bunches] bunches at the north spectrum row's pin edges"

# SPARES
# The tree is built, so the spare flip-flops, whose clock pins are tied low, stay out of it.
source flow/spares.tcl
detailed_placement

# Port budgets count from the mean clock arrival, which exists only now: the constraints are read
# again with the tree in place.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# REPAIR
# Every mode is repaired at both corners. Setup keeps 0.3 ns in hand for the routes to come. Hold into the SRAMs needs about 0.1 ns of margin, and the margin is
# kept everywhere so that the fast corner's hold at sign-off does not rest on estimates.
estimate_parasitics -placement
repair_design -case_ports -cap_margin 11
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_connect

# REPORTS
file mkdir $::env(BUILD)/reports
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(BUILD)/reports/clock_tree_hold.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 \
    > $::env(BUILD)/reports/clock_tree_paths.rpt
report_design_area

save_stage 8_clock_tree
