# DUMP WINDOW
# A dump cut short reads as a shorter window with plausible power, so the file must open at the
# window's start and end with the simulator's $dumpoff exactly at its end.
set from_ps $::env(POWER_FROM_PS)
set to_ps $::env(POWER_TO_PS)
set dump [open $::env(POWER_DUMP) r]
set timescale ""
set first_time ""
while {[gets $dump line] >= 0} {
    regexp {^\$timescale\s+(.*?)\s*\$end} $line -> timescale
    if {[regexp {^#(\d+)$} $line -> first_time]} break
}
seek $dump [expr {max(0, [file size $::env(POWER_DUMP)] - 16000000)}]
set tail [read $dump]
close $dump
if {$timescale ne "1 ps"} {
    error "dump timescale is '$timescale', expected 1 ps"
}
if {$first_time ne $from_ps} {
    error "dump starts at '$first_time' ps, the window at $from_ps ps"
}
set off [string last "\n\$dumpoff" $tail]
set last_time [string range $tail [expr {[string last "\n" $tail [expr {$off - 1}]] + 1}] [expr {$off - 1}]]
if {$off < 0 || $last_time ne "#$to_ps"} {
    error "dump does not end with \$dumpoff at the window's end, $to_ps ps"
}

# LIBRARIES
# The layout's setup loads the slow and fast corners only, and power is taken at the typical one.
foreach lib $::env(TYPICAL_LIBS) { read_liberty $lib }
read_db $::env(BUILD)/10_routed.odb
read_sdc $::env(POWER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# PARASITICS
set_extraction_rules_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
extract_parasitics -for_timing

# ACTIVITY
# The dump holds the netlist's nets, so each net's activity is given to every pin on it.
read_vcd -scope gingham_trk_tb/dut -nets -begin_time $from_ps -end_time $to_ps $::env(POWER_DUMP)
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

# POWER
with_output_to_variable text { report_power -digits 4 }
puts $text
foreach group {Macro Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
        error "no $group line in report_power"
    }
    set power($group) [list $internal $switching $leakage $total]
}
lassign $power(Total) internal switching leakage total

# REPORT
set out [open $::env(POWER_REPORT) w]
puts $out "generator    flow/power_report.tcl"
puts $out "workload     $::env(POWER_TEST)"
puts $out "constraints  $::env(POWER_SDC)"
puts $out "dump         $::env(POWER_DUMP)"
puts $out [format "window_ns    %.3f to %.3f" [expr {$from_ps / 1000.0}] [expr {$to_ps / 1000.0}]]
puts $out [format "length_us    %.3f" [expr {($to_ps - $from_ps) / 1e6}]]
puts $out [format "annotated    %d of %d pins" $from_dump $pins]
puts $out [format "total_mw     %.3f" [expr {$total * 1e3}]]
puts $out [format "internal_mw  %.3f" [expr {$internal * 1e3}]]
puts $out [format "switching_mw %.3f" [expr {$switching * 1e3}]]
puts $out [format "leakage_mw   %.4f" [expr {$leakage * 1e3}]]
puts $out [format "macro_mw     %.3f" [expr {[lindex $power(Macro) 3] * 1e3}]]
close $out
