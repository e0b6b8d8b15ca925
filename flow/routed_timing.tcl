set ::clock_tree_built 1
set timing_routed 1
source flow/timing_scenes.tcl
if {![llength $timing_pairs]} {
    error "no mode and corner to time: TIMING_PAIRS names none of [dict keys $timing_corners]"
}

# LIBRARIES
# The libraries of the corners timed here, read plainly and named by their scenes
foreach corner [lsort -unique [lmap {mode corner} $timing_pairs { set corner }]] {
    foreach lib [dict get $timing_corners $corner libraries] { read_liberty $lib }
}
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
read_routed_parasitics $::env(ROUTED_TIMING_WORK)
define_timing_scenes
count_outputs_from_edges

# WORST SLACK
set out [open $::env(ROUTED_TIMING) w]
foreach {mode corner} $timing_pairs {
    set scene ${mode}_$corner
    puts $out [format "%s %s setup %.6f hold %.6f" $mode $corner \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    report_checks -path_delay max -scenes $scene -group_path_count 3 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap} -digits 4 > $::env(ROUTED_TIMING_WORK)/${scene}_setup.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 3 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap} -digits 4 > $::env(ROUTED_TIMING_WORK)/${scene}_hold.rpt
}
close $out
