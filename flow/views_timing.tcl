source flow/views_setup.tcl
set mode $::env(VIEWS_MODE)
set model $::env(TOP)_${mode}_$corners
set spef $views/$::env(TOP)_$corners.spef

# SETTINGS
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# CONSTRAINTS
# The mode's constraints as the sign-off session of this corner read them, without the port
# drivers, are the shipped SDC of this mode and corner
set sdc $views/$::env(TOP)_${mode}_$corners.sdc
set count [split_drivers $work/${mode}_$corners.sdc $sdc $work/${mode}_${corners}_drivers.sdc]
puts "$mode at $corners: $count port drivers left out of the model and the SDC"
read_sdc $sdc
read_spef $spef

# TIMING MODEL
write_timing_model -library_name $model -cell_name $::env(TOP) $views/$model.lib
puts [format "slack without the port drivers: setup %.4f hold %.4f" [worst_slack -max] [worst_slack -min]]

# SLACK
# With the port drivers back the session times the block as sign-off does. The parasitics are
# read again, since the timer keeps each net's reduced model from before the drivers changed.
source $work/${mode}_${corners}_drivers.sdc
read_spef $spef
puts [format "slack with the port drivers: setup %.4f hold %.4f" [worst_slack -max] [worst_slack -min]]

# REGISTER ENDS
# This timer takes the clock arrival at an output budget's reference register early and derated,
# with the pessimism of the shared clock path removed, where sign-off takes it late. Output ends
# therefore read worse here, and the ends at registers are compared on their own.
set_false_path -to [all_outputs]
puts [format "slack at registers: setup %.4f hold %.4f" [worst_slack -max] [worst_slack -min]]
