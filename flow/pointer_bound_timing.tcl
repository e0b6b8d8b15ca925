# LIBRARIES AND LAYOUT
set release $::env(POINTER_RELEASE)
set mode $::env(POINTER_MODE)
set corner $::env(POINTER_CORNER)
foreach lib $::env(VIEWS_LIBS_$corner) { read_liberty $lib }
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(SRAM_LEFS)] { read_lef $lef }
read_def $::env(POINTER_DEF)

# SETTINGS
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# MODE
set spef $::env(POINTER_SPEF)
if {![file isfile $spef]} { error "no parasitics $spef" }
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(POINTER_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# CROSSING WIRES
# The groups of the two pointer lines of the crossing constraints, each with the clock that
# launches into it. Each pattern is checked on its own, since one that matches nothing would only
# shrink its group.
set patterns(into_core) {u_pix_if.u_wr_sync.stage1_q* u_pix_if.u_sync_up.stage1_q* u_pix_if.u_sync_ack.stage1_q*}
set patterns(into_pixel) {u_pix_if.u_rd_sync.stage1_q* u_pix_if.u_sync_flush.stage1_q* u_pix_if.u_sync_hold.stage1_q*}
set lines {into_core pix_clk into_pixel clk_core}
foreach {group clock} $lines {
    if {![llength [get_clocks -quiet $clock]]} { error "$group: no clock $clock" }
    foreach pattern $patterns($group) {
        if {![llength [get_cells -quiet $pattern]]} { error "$group: $pattern matches no cell" }
    }
}

# The groups and the bound that sign-off applied to each line, as the crossing constraints write them
set crossings [file join [file dirname $::env(POINTER_SDC)] crossings.sdc]
set source [open $crossings r]
set text [read $source]
close $source
foreach {group clock} $lines {
    if {![regexp "\nset $group \\\[get_cells \{(\[^\}\]*)\}\\\]\n" $text -> written] || $written ne $patterns($group)} {
        error "$crossings: \$$group is not $patterns($group)"
    }
    set found [regexp -all -inline \
        "\nset_max_delay -ignore_clock_latency (\[0-9.\]+) -from \\\[get_clocks $clock\\\] -to \\\$$group\n" $text]
    if {[llength $found] != 2} { error "$crossings: [expr {[llength $found] / 2}] pointer bounds on \$$group" }
    set signed($group) [lindex $found 1]
}

proc worst_end {clock cell} {
    set ends [find_timing_paths -path_delay max -from [get_clocks $clock] -to $cell -group_path_count 1]
    if {![llength $ends]} { error "no path from $clock to [get_full_name $cell]" }
    set end [lindex $ends 0]
    foreach other $ends {
        if {[get_property $other slack] < [get_property $end slack]} { set end $other }
    }
    if {![$end is_path_delay]} { error "the worst path from $clock to [get_full_name $cell] is not bounded by set_max_delay" }
    return $end
}

# SIGN-OFF BOUND
set before {}
foreach {group clock} $lines {
    foreach cell [get_cells $patterns($group)] {
        set end [worst_end $clock $cell]
        dict set before [get_full_name $cell] [list [get_property $end slack] [sta::time_sta_ui [$end data_required_time]]]
    }
}

# HALF-PERIOD BOUND
# Issued with the same -from and -to as the crossing constraints, so the timer replaces the
# sign-off bound instead of adding a second one. The required-time check below proves it.
set core_period [get_property [get_clocks clk_core] period]
set pointer_bound [expr {$core_period / 2.0}]
set into_core [get_cells $patterns(into_core)]
set into_pixel [get_cells $patterns(into_pixel)]
set_max_delay -ignore_clock_latency $pointer_bound -from [get_clocks pix_clk] -to $into_core
set_max_delay -ignore_clock_latency $pointer_bound -from [get_clocks clk_core] -to $into_pixel

# SLACK PER ENDPOINT
# Each line: release, mode, corner, endpoint pin, startpoint, slack at the sign-off bound, slack at
# the half-period bound, required time at the half-period bound (ns). Every required time must move
# by exactly the change of bound. The last line gives the worst endpoint and the bound itself.
set out [open $::env(POINTER_OUT) w]
set paths $::env(POINTER_OUT).paths
file delete $paths
set worst {}
set worst_signed {}
foreach {group clock} $lines {
    foreach cell [get_cells $patterns($group)] {
        set name [get_full_name $cell]
        set end [worst_end $clock $cell]
        lassign [dict get $before $name] slack_signed required_signed
        set slack [get_property $end slack]
        set required [sta::time_sta_ui [$end data_required_time]]
        set moved [expr {$required - $required_signed}]
        if {abs($moved - ($pointer_bound - $signed($group))) > 1e-4} {
            error "$name: required time moved by [format %.4f $moved] ns,\
                not by the change of bound from $signed($group) to $pointer_bound ns"
        }
        set pin [get_full_name [$end pin]]
        set start [get_full_name [get_property $end startpoint]]
        puts $out [join [list $release $mode $corner $pin $start [format %.4f $slack_signed] [format %.4f $slack] \
            [format %.4f $required]] \t]
        if {![llength $worst] || $slack < [lindex $worst 1]} { set worst [list $pin $slack] }
        if {![llength $worst_signed] || $slack_signed < $worst_signed} { set worst_signed $slack_signed }
        report_checks -path_delay max -from [get_clocks $clock] -to $cell -digits 4 -fields {cap slew fanout} >> $paths
    }
}
puts $out [join [list $release $mode $corner worst [lindex $worst 0] [format %.4f $worst_signed] \
    [format %.4f [lindex $worst 1]] [format %.4f $pointer_bound]] \t]
close $out
