# LIBRARIES
# A views session loads only the corners that it names, each corner's libraries on their own.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(SRAM_LEFS)] { read_lef $lef }
set corners $::env(VIEWS_CORNERS)
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env(VIEWS_LIBS_$corner) { read_liberty -corner $corner $lib }
    }
} else {
    foreach lib $::env(VIEWS_LIBS_$corners) { read_liberty $lib }
}
set_thread_count $::env(THREADS)

read_db $::env(VIEWS_ODB)
set views $::env(VIEWS_OUT)
set work $views/work

# The port drivers of a written SDC name a cell of the block's own library, which the chip replaces
# with its own drivers. They go to a file of their own, without the library that they name, so
# that a session of any one corner can put them back.
proc split_drivers {written sdc drivers} {
    set source [open $written r]
    set kept [open $sdc w]
    set dropped [open $drivers w]
    set count 0
    while {[gets $source line] >= 0} {
        if {[string match "set_driving_cell *" $line]} {
            regsub {^set_driving_cell -library \S+ } $line {set_driving_cell } line
            puts $dropped $line
            incr count
        } else {
            puts $kept $line
        }
    }
    close $source
    close $kept
    close $dropped
    return $count
}
