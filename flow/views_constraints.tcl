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

# PORT DRIVERS
set count [split_drivers $work/$::env(VIEWS_MODE).sdc $views/$::env(TOP)_$::env(VIEWS_MODE).sdc \
    $work/$::env(VIEWS_MODE)_drivers.sdc]
puts "$::env(VIEWS_MODE): $count port drivers left out"
