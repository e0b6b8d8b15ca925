source flow/setup.tcl
open_stage 6_placed
set block [ord::get_db_block]

# CLOCK TREE
# The kit's fanout limit of eight binds the tree too, so leaves are clustered by eight. The skew
# bound keeps the builder from spending the 0.6 ns skew target on timing. The SRAMs are ordinary
# leaves, balanced with their registers; no useful skew is planned.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
    -sink_clustering_enable -sink_clustering_size 8 -max_skew 0.6
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Port budgets count from the mean clock arrival, which exists only now: the constraints are read
# again with the tree in place.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# REPAIR
# Hold into the SRAMs needs about 0.1 ns of margin at the fast corner; one delay cell per driving
# net covers the broadcast BIST inputs.
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_connect

report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage 8_clock_tree
