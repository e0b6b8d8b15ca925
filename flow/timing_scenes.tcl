# MODES AND CORNERS
# Sign-off times each mode at each corner in a session of its own, on the extracted capacitance
# scaled by the corner's factor, with the resistance left as extracted. Here each mode and corner
# is a mode of its own with one scene, both named MODE_CORNER, so that the constraints' clock
# arrivals are those of that corner alone. The typical corner is timed where TYPICAL_LIBS is
# given. A stage may name fewer modes in timing_modes, or fewer pairs as MODE_CORNER in
# TIMING_PAIRS, before it sources this file.
if {![info exists timing_modes]} {
    set timing_modes {func shift mbist}
}
set timing_corners {}
foreach {corner libraries factor} {
    slow_1p08V_125C SLOW_LIBS    1.12
    typ_1p20V_25C   TYPICAL_LIBS 1.0
    fast_1p32V_m40C FAST_LIBS    0.88
} {
    if {[info exists ::env($libraries)]} {
        dict set timing_corners $corner [dict create libraries $::env($libraries) factor $factor]
    }
}
set timing_pairs {}
foreach mode $timing_modes {
    foreach corner [dict keys $timing_corners] {
        if {![info exists ::env(TIMING_PAIRS)] || "${mode}_$corner" in $::env(TIMING_PAIRS)} {
            lappend timing_pairs $mode $corner
        }
    }
}

proc timing_scene_names {} {
    lmap {mode corner} $::timing_pairs { string cat ${mode}_$corner }
}

# The parasitics of a routed database are named by corner (read_spef -name) before the scenes are
# made; before the route the scenes get estimates.
proc define_timing_scenes {} {
    set ::referenced_outputs {}
    rename ::set_output_delay ::scenes_set_output_delay
    proc ::set_output_delay {args} {
        if {[lsearch -exact $args -reference_pin] >= 0} {
            dict lappend ::referenced_outputs $::timing_scene $args
        }
        uplevel 1 [list ::scenes_set_output_delay {*}$args]
    }
    foreach {mode corner} $::timing_pairs {
        set ::timing_scene ${mode}_$corner
        set_mode $::timing_scene
        set spef [expr {$corner in $::timing_spefs ? [list -spef $corner] : {}}]
        define_scene $::timing_scene -mode $::timing_scene \
            -liberty [dict get $::timing_corners $corner libraries] {*}$spef
        read_sdc -mode $::timing_scene constraints/${mode}_3_0.sdc
        if {[info exists ::clock_tree_built]} {
            set_propagated_clock [all_clocks]
        }
    }
    rename ::set_output_delay {}
    rename ::scenes_set_output_delay ::set_output_delay
    set_mode [lindex [timing_scene_names] 0]
}
set timing_spefs {}

# PORT DELAYS
# Each port delay counts from a register's clock pin (-reference_pin). At an output the layout's
# timer takes that pin's early arrival for setup, derated and less the common path, and its late
# one for hold. Sign-off takes the late arrival for setup and the early one for hold, and gives no
# credit, which on release 1.1 read up to 185 ps more setup slack at the ports. Each such output
# delay is therefore set again from the clock's edge, less the arrival that sign-off takes, with
# the latencies counted in. The arrivals are those of the wires at hand when this is called, after
# the first estimate or extraction, and stay as they are set.
proc clock_arrival {scene clock pin} {
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at $pin in $scene"
    }
    return [list $early $late]
}

proc count_outputs_from_edges {} {
    dict for {scene calls} $::referenced_outputs {
        set_mode $scene
        foreach call $calls {
            set sides {}
            set words {}
            for {set at 0} {$at < [llength $call]} {incr at} {
                set word [lindex $call $at]
                switch -- $word {
                    -max - -min { lappend sides [string range $word 1 end] }
                    -clock { set clock [get_full_name [get_clocks [lindex $call [incr at]]]] }
                    -reference_pin { set pin [get_full_name [get_pins [lindex $call [incr at]]]] }
                    -add_delay {}
                    default {
                        if {[string match -* $word]} {
                            error "$scene: set_output_delay $word is not counted from the edge"
                        }
                        lappend words $word
                    }
                }
            }
            lassign $words value ports
            lassign [clock_arrival $scene $clock $pin] early late
            foreach side [expr {[llength $sides] ? $sides : {min max}}] {
                set arrival [expr {$side eq "max" ? $late : $early}]
                unset_output_delay -clock [get_clocks $clock] -$side $ports
                set_output_delay [expr {$value - $arrival}] -clock [get_clocks $clock] -$side -add_delay \
                    -source_latency_included -network_latency_included $ports
            }
        }
    }
    set_mode [lindex [timing_scene_names] 0]
}

# ESTIMATES
# The platform's wire values are fitted to the unscaled extraction. Each scene gets them with the
# capacitance scaled by its corner's factor, as sign-off scales the extracted wires.
namespace eval scaled_rc {
    proc set_layer_rc {args} { lappend ::scaled_rc::layers $args }
    proc set_wire_rc {args} { lappend ::scaled_rc::wires $args }
}

proc scale_capacitance {arguments factor} {
    set at [lsearch -exact $arguments -capacitance]
    if {$at >= 0} {
        lset arguments $at+1 [expr {[lindex $arguments $at+1] * $factor}]
    }
    return $arguments
}

proc set_scaled_estimates {} {
    set ::scaled_rc::layers {}
    set ::scaled_rc::wires {}
    namespace eval scaled_rc [list source $::env(PLATFORM_DIR)/setRC.tcl]
    foreach {mode corner} $::timing_pairs {
        set factor [dict get $::timing_corners $corner factor]
        foreach arguments $::scaled_rc::layers {
            ::set_layer_rc {*}[scale_capacitance $arguments $factor] -corner ${mode}_$corner
        }
        foreach arguments $::scaled_rc::wires {
            ::set_wire_rc {*}[scale_capacitance $arguments $factor] -corner ${mode}_$corner
        }
    }
}

# ROUTED PARASITICS
# The platform's wire values put 2 ohms on each of Via1 to Via4 and a tenth of the technology LEF's
# value on the top vias, and they stay in the database. Sign-off extracts with the LEF's values,
# which read fast hold and slow setup 43 ps lower on release 1.1, so the cut layers get these
# back before the extraction.
proc lef_cut_resistances {lef} {
    set file [open $lef]
    set layer ""
    set cut 0
    set values {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set values $layer $ohms
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
            set cut 0
        }
    }
    close $file
    if {![dict size $values]} {
        error "no cut layer resistance in $lef"
    }
    return $values
}

proc scale_spef {source target factor} {
    set in [open $source]
    set out [open $target w]
    set scaled 0
    while {[gets $in line] >= 0} {
        if {!$scaled && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
            set line "*C_UNIT [expr {$value * $factor}] $unit"
            set scaled 1
        }
        puts $out $line
    }
    close $in
    close $out
    if {!$scaled} {
        error "no *C_UNIT line in $source"
    }
}

# The extraction is written once and copied for each corner with its capacitance unit scaled.
proc read_routed_parasitics {folder} {
    dict for {layer ohms} [lef_cut_resistances $::env(TECH_LEF)] {
        set cut [[ord::get_db_tech] findLayer $layer]
        if {$cut ne "NULL"} {
            $cut setResistance $ohms
        }
    }
    file mkdir $folder
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $folder/extracted.spef
    set ::timing_spefs {}
    foreach corner [lsort -unique [lmap {mode corner} $::timing_pairs { set corner }]] {
        set view [dict get $::timing_corners $corner]
        scale_spef $folder/extracted.spef $folder/$corner.spef [dict get $view factor]
        read_spef -name $corner $folder/$corner.spef
        lappend ::timing_spefs $corner
    }
}

# A routed session reads its parasitics first and then makes the scenes itself.
if {![info exists ::timing_routed]} {
    define_timing_scenes
    set_scaled_estimates
}
