# A routed netlist with the sign-off's slow-corner parasitics, timed flat in one mode at the slow
# corner under another release's constraints (GRADE_SDC), with every endpoint's worst slack listed.
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_verilog $::env(GRADE_NETLIST)
link_design $::env(TOP)
read_spef $::env(GRADE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GRADE_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

report_worst_slack -max -digits 3 > $::env(GRADE_OUT)/summary.txt
report_tns -digits 3 >> $::env(GRADE_OUT)/summary.txt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end \
    > $::env(GRADE_OUT)/endpoints.rpt
