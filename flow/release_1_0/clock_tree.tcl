source flow/release_1_0/setup.tcl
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
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
    -sink_clustering_size 8 -max_skew 0.3
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM LEAVES
# The builder gives each SRAM clock pin a leaf buffer of its own and ends it up to 0.2 ns ahead of
# the registers. The SRAMs are meant to be ordinary leaves, so each SRAM leaf gets buffers until
# its pin arrives no earlier than the mean of its own read registers, less half a buffer.
set padding 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getName]
    set wrapper [string range $macro 0 end-[string length ".u_macro"]]
    set readers [get_pins -of_objects [get_cells "$wrapper.dout*"] -filter "is_register_clock==1"]
    set target [expr {[tcl::mathop::+ {*}[lmap pin $readers { get_property $pin arrival_max_rise }]] / [llength $readers]}]
    foreach clock_pin {A_CLK A_BIST_CLK} {
        set name "$macro/$clock_pin"
        for {set step 0} {$step < 4 && [pin_arrival $name] < $target - 0.05} {incr step} {
            set net [[$inst findITerm $clock_pin] getNet]
            set loads [lmap iterm [$inst getITerms] {
                expr {[$iterm getNet] eq $net ? "$macro/[[$iterm getMTerm] getName]" : [continue]}
            }]
            set pin_box [[$inst findITerm $clock_pin] getBBox]
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -buffer_name sram_leaf \
                -net_name sram_leaf -location [list [expr {[$pin_box xMin] / 1000.0}] \
                [expr {[$pin_box yMin] / 1000.0 + ([$inst getOrient] eq "MX" ? 45.0 : -45.0)}]]
            incr padding
            estimate_parasitics -placement
        }
    }
}
puts "SRAM leaf buffers added: $padding"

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

# Port budgets count from the mean clock arrival, which exists only now: the constraints are read
# again with the tree in place.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# REPAIR
# Both corners are repaired. Setup keeps 0.3 ns in hand for the routes to come. Hold into the SRAMs needs about 0.1 ns of margin, and the margin is
# kept everywhere so that the fast corner's hold at sign-off does not rest on estimates.
estimate_parasitics -placement
repair_design -case_ports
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
