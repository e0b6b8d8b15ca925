# MODES AND CORNERS
# Sign-off times each mode at each corner on the extracted capacitance scaled by the corner's
# factor, with the resistance left as extracted. The typical corner is timed where TYPICAL_LIBS is
# given. Every mode and corner is a scene of its own, named MODE_CORNER. A stage may name fewer
# modes in timing_modes before it sources this file.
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

proc timing_scene_names {} {
    set names {}
    foreach mode $::timing_modes {
        foreach corner [dict keys $::timing_corners] { lappend names ${mode}_$corner }
    }
    return $names
}

# The parasitics of a routed database are named by corner (read_spef -name) before the scenes are
# made; before the route the scenes get estimates.
proc define_timing_scenes {} {
    foreach mode $::timing_modes {
        set_mode $mode
        dict for {corner view} $::timing_corners {
            set spef [expr {$corner in $::timing_spefs ? [list -spef $corner] : {}}]
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $view libraries] {*}$spef
        }
        read_sdc -mode $mode constraints/$mode.sdc
        if {[info exists ::clock_tree_built]} {
            set_propagated_clock [all_clocks]
        }
    }
    set_mode [lindex $::timing_modes 0]
}
set timing_spefs {}

# ESTIMATES
# The platform's wire values hold for the typical corner. Each scene gets them with the capacitance
# scaled by its corner's factor, as sign-off scales the extracted wires.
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
    foreach mode $::timing_modes {
        dict for {corner view} $::timing_corners {
            set factor [dict get $view factor]
            foreach arguments $::scaled_rc::layers {
                ::set_layer_rc {*}[scale_capacitance $arguments $factor] -corner ${mode}_$corner
            }
            foreach arguments $::scaled_rc::wires {
                ::set_wire_rc {*}[scale_capacitance $arguments $factor] -corner ${mode}_$corner
            }
        }
    }
}

# ROUTED PARASITICS
# The platform's wire values put 2 ohms on each of Via1 to Via4 and a tenth of the technology LEF's
# value on the top vias, and they stay in the database. Sign-off extracts with the LEF's values,
# which hold fast hold 43 ps lower and slow setup 43 ps lower on release 1.1, so the cut layers
# get these back before the extraction.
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
    dict for {corner view} $::timing_corners {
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
