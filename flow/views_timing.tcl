source flow/views_setup.tcl
read_sdc $views/$::env(TOP)_func.sdc
read_spef $views/$::env(TOP)_$corners.spef

# TIMING MODEL
write_timing_model -library_name $::env(TOP)_$corners -cell_name $::env(TOP) $views/$::env(TOP)_$corners.lib

# The block's own slack on these parasitics, to hold against the sign-off's
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
