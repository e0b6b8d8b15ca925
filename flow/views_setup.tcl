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
