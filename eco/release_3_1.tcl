# The start is release 3.0's routed DEF, whose hash make has checked
source flow/setup.tcl
read_def $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(ECO_REPORTS)
set edits [open $::env(ECO_REPORTS)/edits.txt w]

proc microns {value} { format %.2f [expr {$value / double($::dbu)}] }

proc note {text} {
    puts $::edits $text
    puts $text
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "net [$net getName] has no driving cell"
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "net $name exists already" }
    return $net
}

# NETS OF THE ID READ PATH
# Found by their function in the start's netlist (the ID's select, the load condition, bit 8's read
# value ahead of the load mux, and bit 9's logic ahead of its delay cells)
set nets {}
set source [open $::env(ECO_NETS) r]
while {[gets $source line] >= 0} {
    lassign $line key name
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name ($key) in the start database" }
    dict set nets $key $net
}
close $source
foreach key {id_select read_load read_value_8 next_9} {
    if {![dict exists $nets $key]} { error "$::env(ECO_NETS) names no $key" }
    set net [dict get $nets $key]
    note "$key [$net getName]: driver [[[driver $net] getInst] getName], [llength [loads $net]] loads"
}

# SPARE CELLS
# A spare is free while every input is tied low by its cluster's tie cells and its output is open.
# The change takes one mux2 and, for bit 9, two nand2 and one inverter, all from the cluster
# nearest the cells that it joins.
proc free_spare {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial]} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { return 0 }
        } elseif {[$iterm isInputSignal]} {
            if {$net eq "NULL"} { return 0 }
            if {[[[driver $net] getInst] getMaster] ne [[ord::get_db] findMaster sg13g2_tielo]} { return 0 }
        }
    }
    return 1
}

set needed {sg13g2_mux2_1 1 sg13g2_nand2_1 2 sg13g2_inv_1 1}
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_\d+$} [$inst getName] - cluster]} continue
    if {[free_spare $inst]} { dict lappend clusters $cluster $inst }
}

set joined {}
foreach key {id_select read_load read_value_8 next_9} {
    set net [dict get $nets $key]
    lappend joined [[driver $net] getInst]
    foreach iterm [loads $net] { lappend joined [$iterm getInst] }
}
set point_x [expr {[tcl::mathop::+ {*}[lmap inst $joined { lindex [centre $inst] 0 }]] / [llength $joined]}]
set point_y [expr {[tcl::mathop::+ {*}[lmap inst $joined { lindex [centre $inst] 1 }]] / [llength $joined]}]
note "cells joined: [llength $joined], centred at ([microns $point_x], [microns $point_y])"

set best {}
dict for {cluster insts} $clusters {
    set picked {}
    foreach {master count} $needed {
        set ofMaster [lmap inst $insts { expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]} }]
        if {[llength $ofMaster] < $count} { set picked {}; break }
        lappend picked {*}[lrange [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $ofMaster] 0 $count-1]
    }
    if {![llength $picked]} continue
    lassign [centre [lindex $picked 0]] x y
    set distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
    note "spare cluster $cluster: free, [microns $distance] um from the joined cells"
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $cluster $picked] }
}
if {![llength $best]} { error "no spare cluster holds a free mux2, two nand2 and an inverter" }
lassign $best distance cluster picked
lassign $picked mux nand_load nand_next inverter
note "spare cluster $cluster chosen, [microns $distance] um away: [join [lmap inst $picked { $inst getName }] {, }]"

# ECO EDITS
# The spares stay dont_touch, as every cell of the start does for the rest of the ECO, and are
# opened only for their own connections. Bit 8 is cleared ahead of the load mux: the mux passes the read value, or the tie low of its A1
# where the ID is selected. Bit 9 is set behind its logic and ahead of its delay cells, only where
# the ID is selected and the register loads, which the load condition already holds off in reset:
# next_9 | (id_select & read_load), as two nand2 and an inverter.
set touched {}
proc connect {inst pin net} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch false
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        if {$old ni $::touched} { lappend ::touched $old }
        set from [$old getName]
    } else {
        set from open
    }
    $iterm connect $net
    $inst setDoNotTouch $held
    if {$net ni $::touched} { lappend ::touched $net }
    note "[$inst getName]/$pin ([[$inst getMaster] getName]) from $from to [$net getName]"
}

set id_select [dict get $nets id_select]
set read_load [dict get $nets read_load]
set value_8 [dict get $nets read_value_8]
set next_9 [dict get $nets next_9]
set value_8_loads [loads $value_8]
set next_9_loads [loads $next_9]

set masked_8 [new_net eco_3_1_value_8]
connect $mux A0 $value_8
connect $mux S $id_select
connect $mux X $masked_8
foreach iterm $value_8_loads { connect [$iterm getInst] [[$iterm getMTerm] getName] $masked_8 }

set load_n [new_net eco_3_1_id_load_n]
set next_9_n [new_net eco_3_1_next_9_n]
set set_9 [new_net eco_3_1_next_9]
connect $nand_load A $id_select
connect $nand_load B $read_load
connect $nand_load Y $load_n
connect $inverter A $next_9
connect $inverter Y $next_9_n
connect $nand_next A $next_9_n
connect $nand_next B $load_n
connect $nand_next Y $set_9
foreach iterm $next_9_loads { connect [$iterm getInst] [[$iterm getMTerm] getName] $set_9 }

# The kit's fanout limit of 8 holds on every net that the change touches
foreach net $touched {
    set count [llength [loads $net]]
    if {$count > 8} { error "net [$net getName] drives $count loads, over the kit's limit of 8" }
    note "net [$net getName]: [llength [loads $net]] loads"
}
note "nets touched: [llength $touched]"

# Their old wires go, and the router's scratch session takes them open, every other net held
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set open_nets [open $::env(ECO_OUT)_open_nets.txt w]
foreach net $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { puts $open_nets [$net getName] }
}
close $open_nets
close $edits

write_db $::env(ECO_OUT)_edited.odb
write_def $::env(ECO_OUT)_edited.def
write_verilog $::env(ECO_OUT)_edited.v
