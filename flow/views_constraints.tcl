source flow/views_setup.tcl
foreach corner $corners {
    read_spef -corner $corner $views/$::env(TOP)_$corner.spef
}

# MODE
# The port budgets count from the mean clock arrival at the registers, behind the built tree, and
# take the register nearest that mean at all three corners as their reference.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -digits 4 $work/$::env(VIEWS_MODE).sdc

# The port drivers name a cell of the block's own library, which the chip replaces with its own
# drivers, so they are left out of the views.
set source [open $work/$::env(VIEWS_MODE).sdc r]
set sdc [open $views/$::env(TOP)_$::env(VIEWS_MODE).sdc w]
set dropped 0
while {[gets $source line] >= 0} {
    if {[string match "set_driving_cell *" $line]} {
        incr dropped
        continue
    }
    puts $sdc $line
}
close $source
close $sdc
puts "$::env(VIEWS_MODE): $dropped port drivers left out"
