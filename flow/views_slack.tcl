# LIBRARIES
# One corner's libraries, before the layout, as sign-off loads them
set corner $::env(VIEWS_CORNERS)
set mode $::env(VIEWS_MODE)
foreach lib $::env(VIEWS_LIBS_$corner) { read_liberty $lib }
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(SRAM_LEFS)] { read_lef $lef }
read_def $::env(VIEWS_DEF)
set views $::env(VIEWS_OUT)
set work $views/work
set spef $views/$::env(TOP)_$corner.spef

# SETTINGS
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# MODE
# The mode's SDC is read as sign-off reads it, behind the built tree and with this corner alone
# loaded, so each port budget counts from the register nearest the mean clock arrival at this
# corner. The parasitics are read again after it, because the SDC asks for clock arrivals before
# it sets the port loads.
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
puts [format "slack with the port drivers: setup %.4f hold %.4f" [worst_slack -max] [worst_slack -min]]
write_sdc -no_timestamp -digits 6 $work/${mode}_$corner.sdc

# REGISTER ENDS
set_false_path -to [all_outputs]
puts [format "slack at registers: setup %.4f hold %.4f" [worst_slack -max] [worst_slack -min]]
