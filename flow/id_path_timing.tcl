# LIBRARIES
# One mode at one corner, as sign-off times it: its libraries, the routed DEF, its parasitics
set corner $::env(PATH_CORNER)
set mode $::env(PATH_MODE)
foreach lib $::env(VIEWS_LIBS_$corner) { read_liberty $lib }
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(SRAM_LEFS)] { read_lef $lef }
read_def $::env(PATH_DEF)

# SETTINGS
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# MODE
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATH_SPEF)

# ID READ PATH
# The drivers of the path's nets (the ID's select, the load condition, bit 8's read value and bit
# 9's logic, as the ECO found them, and the spares' nets where they exist) and the D pins of the
# read data register's bits 8 and 9. Each line: mode, corner, what, pin, setup and hold slack
# through or to it (ns), and for a D pin the same from axil_araddr.
set points {}
set source [open $::env(PATH_NETS) r]
while {[gets $source line] >= 0} {
    lassign $line key name
    lappend points $key [get_pins -of_objects [get_nets $name] -filter "direction == output"]
}
close $source
foreach net [get_nets -quiet eco_3_1_*] {
    lappend points [get_full_name $net] [get_pins -of_objects $net -filter "direction == output"]
}
set ends {}
foreach bit {8 9} {
    set flop [get_cells -quiet "u_regs.r_data_q?${bit}?\$_*"]
    if {[llength $flop] != 1} { error "bit $bit of the read data register: [llength $flop] cells" }
    lappend ends bit_$bit [get_pins -of_objects $flop -filter "lib_pin_name == D"]
}

proc slack_of {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
    if {![llength $paths]} { return none }
    format %.4f [get_property [lindex $paths 0] slack]
}
set out [open $::env(PATH_OUT) w]
foreach {what pin} $points {
    puts $out [join [list $mode $corner $what [get_full_name $pin] [slack_of max -through $pin] [slack_of min -through $pin]] \t]
    report_checks -path_delay min_max -through $pin -digits 3 -fields {cap slew fanout} >> $::env(PATH_OUT).paths
}
set address [get_ports axil_araddr*]
foreach {what pin} $ends {
    puts $out [join [list $mode $corner $what [get_full_name $pin] [slack_of max -to $pin] [slack_of min -to $pin] \
        [slack_of max -from $address -to $pin] [slack_of min -from $address -to $pin]] \t]
    report_checks -path_delay min_max -to $pin -digits 3 -fields {cap slew fanout} >> $::env(PATH_OUT).paths
}
close $out
