# LIBRARIES
# Each corner's libraries are read plainly and named by its scenes, so no corners are defined.
foreach lib [concat $::env(SLOW_LIBS) $::env(TYPICAL_LIBS) $::env(FAST_LIBS)] { read_liberty $lib }
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(SRAM_LEFS)] { read_lef $lef }
read_db $::env(ROUTED_DB)
set_thread_count $::env(THREADS)

# SETTINGS
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# SCENES
# The parasitics come before the constraints, whose port delays count from clock arrivals.
set ::clock_tree_built 1
set timing_routed 1
source flow/timing_scenes.tcl
read_routed_parasitics $::env(ROUTED_TIMING_WORK)
define_timing_scenes

# WORST SLACK
set out [open $::env(ROUTED_TIMING) w]
foreach mode $timing_modes {
    foreach corner [dict keys $timing_corners] {
        set scene ${mode}_$corner
        puts $out [format "%s %s setup %.6f hold %.6f" $mode $corner \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
        report_checks -path_delay max -scenes $scene -group_path_count 3 -sort_by_slack \
            -format full_clock_expanded -fields {slew cap} -digits 4 > $::env(ROUTED_TIMING_WORK)/${scene}_setup.rpt
        report_checks -path_delay min -scenes $scene -group_path_count 3 -sort_by_slack \
            -format full_clock_expanded -fields {slew cap} -digits 4 > $::env(ROUTED_TIMING_WORK)/${scene}_hold.rpt
    }
}
close $out
