# LIBRARIES
# Power is taken at the typical corner, as the flow's power report takes it.
foreach lib $::env(TYPICAL_LIBS) { read_liberty $lib }
read_db $::env(ECO_DATABASE)
read_sdc $::env(POWER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
extract_parasitics -for_timing

# ACTIVITY
# The BIST run's dump over its own window. The ECO's new cells are not in it, so at least 90% of
# the pins must take their activity from the dump.
read_vcd -scope gingham_trk_tb/dut -nets -begin_time $::env(POWER_FROM_PS) -end_time $::env(POWER_TO_PS) $::env(ECO_DUMP)
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set pins 0
set from_dump 0
foreach line [split [string trim $annotation] \n] {
    if {![regexp {^(\S+)\s+(\d+)$} [string trim $line] -> origin count]} {
        error "unparsed activity annotation line '$line'"
    }
    incr pins $count
    if {$origin eq "vcd"} { set from_dump $count }
}
if {$pins == 0 || $from_dump < 0.9 * $pins} {
    error "the dump sets the activity of $from_dump of $pins pins, under 90%"
}
with_output_to_variable text { report_power -digits 4 }
puts $text

# DROP
# Each rail is fed at the locked limits' taps only.
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(ECO_REPORTS)/taps_$net.csv \
        -voltage_file $::env(ECO_REPORTS)/bist_${net}_$::env(ECO_RUN).csv
}
