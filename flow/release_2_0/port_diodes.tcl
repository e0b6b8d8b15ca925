# PORT DIODES
# The chip routes to every input pin of the block, and its own antenna check sees only what the
# abstract gives: the metal inside the block and the gate behind the pin. A pin whose first cell
# lies far inside uses up the ratio on its own. On release 1.2's first whole layout the planner
# input plan_in_data[9] reached its first cell over 166 um of Metal3, a ratio of 198 against 200,
# and the stand-in top of make notch-access could not route to it without breaking the rule (run 21).
# Each input port therefore gets an sg13g2_antennanp (2.02 um2 of diffusion, which raises the
# limit from 200 to over 3,200) beside the first cell on its net (beside the pin where the block leaves
# the input unread), named port_diode_PORT and kept
# from later changes, so the abstract gives every input pin a diode area.

proc port_diode_name {port} {
    return "port_diode_[string map {[ _ ] _} $port]"
}

proc add_port_diodes {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    set diodes {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        # An input that the block leaves unread gets its diode beside the pin.
        set box [expr {[llength $loads] ? [[lindex $loads 0] getBBox] : [$bterm getBBox]}]
        set diode [odb::dbInst_create $block $master [port_diode_name [$bterm getName]]]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        $diode setDoNotTouch 1
        lappend diodes [$diode getName]
        incr count
    }
    # A diode that abuts its load can join the two pins' Metal1 in a ring, which the router
    # does not open (axil_wdata[7] in a layout of run 21): each keeps a free site on either side.
    set_placement_padding -instances $diodes -left 1 -right 1
    puts "port diodes: $count input ports"
    return $count
}

# Every input port's net must still hold its own diode; the count is printed and a missing one
# stops the stage.
proc check_port_diodes {} {
    set block [ord::get_db_block]
    set missing {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        incr count
        set diode [$block findInst [port_diode_name [$bterm getName]]]
        if {$diode eq "NULL" || [[$diode findITerm A] getNet] ne [$bterm getNet]} {
            lappend missing [$bterm getName]
        }
    }
    puts "input ports with their own diode: [expr {$count - [llength $missing]}] of $count"
    if {[llength $missing]} {
        error "input ports without their diode: [lrange $missing 0 9][expr {[llength $missing] > 10 ? { ...} : {}}]"
    }
}
