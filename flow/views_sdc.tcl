# LIBRARIES
# One corner's libraries, as sign-off loads them
set corner $::env(VIEWS_CORNERS)
set mode $::env(VIEWS_MODE)
foreach lib $::env(VIEWS_LIBS_$corner) { read_liberty $lib }
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(SRAM_LEFS)] { read_lef $lef }
read_def $::env(VIEWS_DEF)
set views $::env(VIEWS_OUT)

# SETTINGS
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# SHIPPED CONSTRAINTS
# The parasitics are read after the port drivers, since the timer keeps each net's reduced model
# from before a driver changes.
read_sdc $views/$::env(TOP)_${mode}_$corner.sdc
source $views/work/${mode}_${corner}_drivers.sdc
read_spef $views/$::env(TOP)_$corner.spef
puts [format "slack with the port drivers: setup %.6f hold %.6f" [worst_slack -max] [worst_slack -min]]
