# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(SRAM_LEFS)] { read_lef $lef }
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
set_thread_count $::env(THREADS)

# Cells kept out of the layout's own repairs: clock gates and latches come only from the RTL,
# every flop stays the one scan cell, and the probe and three-state cells are not used.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfrbp_*
              sg13g2_sdfrbpq_2 sg13g2_dlh* sg13g2_dll*
              sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdfbbp_1}

# STAGES
proc open_stage {database} {
    read_db $::env(BUILD)/$database.odb
    read_constraints
}

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {name} {
    write_db $::env(BUILD)/$name.odb
    write_def $::env(BUILD)/$name.def
}
