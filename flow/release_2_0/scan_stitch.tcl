source flow/release_2_0/setup.tcl
open_stage 4_global
set block [ord::get_db_block]

# CHAINS
# Eight chains, each on one clock so that no chain crosses a clock: six on clk_core, one on
# axil_clk and one on pix_clk. Chain k runs from scan_in[k] to scan_out[k].
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core axil_clk pix_clk}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Flops by clock
set domain {}
foreach clock [lsort -unique $chain_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
        if {[dict exists $domain $inst]} {
            error "[$inst getName] is clocked by [dict get $domain $inst] and $clock"
        }
        dict set domain $inst $clock
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && ![dict exists $domain $inst]} {
        error "[$inst getName] is on none of the chains' clocks"
    }
}

# A synchronizer's first stage takes its D straight from another clock, a port or a tie cell, and
# drives only the D of its second stage. The pair stays together in its chain, first stage first,
# so that no chain ends on a first stage and its output feeds nothing but the second stage.
set follower {}
dict for {inst clock} $domain {
    set source [[$inst findITerm D] getNet]
    set from [driver_of $source]
    set foreign [expr {[llength [$source getBTerms]] > 0
                      || ($from ne "" && [[$from getMaster] getName] in {sg13g2_tiehi sg13g2_tielo})
                      || ($from ne "" && [dict exists $domain $from] && [dict get $domain $from] ne $clock)}]
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$foreign && [llength $loads] == 1 && [[lindex $loads 0] getMTerm] ne ""
        && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
        set next [[lindex $loads 0] getInst]
        if {[dict exists $domain $next] && [dict get $domain $next] eq $clock} {
            dict set follower $inst $next
        }
    }
}
set second_stages [dict values $follower]

# Links: a plain flop, or a synchronizer's stages in order
set links {}
dict for {inst clock} $domain {
    if {$inst in $second_stages} continue
    set link [list $inst]
    while {[dict exists $follower [lindex $link end]]} {
        lappend link [dict get $follower [lindex $link end]]
    }
    dict lappend links $clock $link
}

# ORDER
# The clk_core links are cut into six slices of equal size from west to east. Within a chain each
# next link is the nearest one not yet taken, starting from the chain's scan_in pin.
proc by_x {a b} {
    expr {[lindex [location [lindex $a 0]] 0] - [lindex [location [lindex $b 0]] 0]}
}

proc pin_location {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest_first {links start} {
    set order {}
    set here $start
    while {[llength $links]} {
        set best 0
        set best_distance inf
        set k 0
        foreach link $links {
            lassign [location [lindex $link 0]] x y
            set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
            if {$distance < $best_distance} {
                set best $k
                set best_distance $distance
            }
            incr k
        }
        set link [lindex $links $best]
        lappend order $link
        set links [lreplace $links $best $best]
        set here [location [lindex $link end]]
    }
    return $order
}

set core_links [lsort -command by_x [dict get $links clk_core]]
set core_flops [llength [concat {*}$core_links]]
set chains {}
set slice {}
set filled 0
foreach link $core_links {
    lappend slice $link
    incr filled [llength $link]
    if {$filled >= $core_flops * ([llength $chains] + 1) / 6.0 && [llength $chains] < 5} {
        lappend chains $slice
        set slice {}
    }
}
lappend chains $slice
lappend chains [dict get $links axil_clk] [dict get $links pix_clk]

# STITCH
# Each SCD takes the Q of the flop before it. The RTL ties scan_out low, so each port leaves its
# constant net for a net of its own, driven through a port buffer by a new AND gate of the chain's
# last Q and test_mode; a constant that nothing reads any more goes with its driver. Some chains
# end on flops without a reset, whose Q is unknown after a functional reset: the gate holds every
# scan_out low outside test mode, as the register-transfer description does.
proc constant_driver {net} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set kind [[$driver getMaster] getName]
    if {$kind in {sg13g2_tielo sg13g2_tiehi}} { return $driver }
    if {[string match sg13g2_buf_* $kind]} { return [constant_driver [[$driver findITerm A] getNet]] }
    return ""
}

proc remove_if_unread {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {$driver ne ""} {
        set input [expr {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} ? "" : [[$driver findITerm A] getNet]}]
        odb::dbInst_destroy $driver
        if {$input ne ""} { remove_if_unread $input }
    }
}

set gate_cell [[ord::get_db] findMaster sg13g2_and2_2]
set buffer_cell [[ord::get_db] findMaster sg13g2_buf_2]
set test_mode_net [[$block findBTerm test_mode] getNet]
set record [open $::env(BUILD)/scan_chains.txt w]
set k 0
foreach links $chains clock $chain_clocks {
    set order [nearest_first $links [pin_location "scan_in\[$k\]"]]
    set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
    set flops [concat {*}$order]
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    set port [$block findBTerm "scan_out\[$k\]"]
    set constant [$port getNet]
    if {[constant_driver $constant] eq ""} {
        error "scan_out\[$k\] is not tied to a constant"
    }
    $port disconnect
    set port_net [odb::dbNet_create $block "scan_out\[$k\]"]
    $port connect $port_net
    set gated_net [odb::dbNet_create $block "scan_out_gated_$k"]
    set gate [odb::dbInst_create $block $gate_cell "scan_out_gate_$k"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm X] connect $gated_net
    set buffer [odb::dbInst_create $block $buffer_cell "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm X] connect $port_net
    $buffer setDoNotTouch 1
    remove_if_unread $constant

    puts $record "chain $k $clock [llength $flops]"
    foreach inst $flops { puts $record "  [$inst getName]" }
    puts "scan chain $k on $clock: [llength $flops] flops"
    incr k
}
close $record

save_stage 5_stitched
