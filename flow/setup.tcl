# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(SRAM_LEFS)] { read_lef $lef }
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] { read_liberty $lib }
set_thread_count $::env(THREADS)

# Cells kept out of the layout's own repairs: clock gates and latches come only from the RTL,
# every flop stays the one scan cell, and the probe and three-state cells are not used. Decap
# cells break Metal1 spacing (M1.b) beside some cells, so the router's antenna repair refills the
# rows around its diodes with plain fill cells too.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfrbp_*
              sg13g2_sdfrbpq_2 sg13g2_dlh* sg13g2_dll*
              sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdfbbp_1 sg13g2_decap_*}

# STAGES
proc open_stage {database} {
    read_db $::env(BUILD)/$database.odb
    read_constraints
}

# MODES AND CORNERS
# Every repair times the three modes that the sign-off times, each at the slow and the fast corner
# with its own libraries, the SRAMs' among them: one scene for each mode and corner, named
# MODE_CORNER, with the mode's own constraints. Commands that name no scene work in func_slow.
# Behind the tree the constraints are read again into the same scenes.
proc read_constraints {} {
    foreach mode {func shift mbist} {
        foreach {corner libraries} [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] {
            set scene ${mode}_$corner
            set_mode $scene
            if {![info exists ::scenes_made]} {
                define_scene $scene -mode $scene -liberty $libraries
            }
            read_sdc -mode $scene constraints/${mode}_3_0.sdc
            if {[info exists ::clock_tree_built]} {
                set_propagated_clock [all_clocks]
                if {$mode eq "func"} {
                    widen_register_port_hold
                }
            }
        }
    }
    set ::scenes_made 1
    set_mode func_slow
    source $::env(PLATFORM_DIR)/setRC.tcl
    lef_via_values
}

# VIA RESISTANCE
# The sign-off extracts with the technology LEF's via resistances. The platform's wire script puts
# a tenth of them on each via, which read fast hold 43 ps better than the sign-off on release
# 1.1's database (run 19), so the vias get the LEF's values, which the extraction reads too.
proc lef_via_values {} {
    foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
    }
}

# REGISTER PORT HOLD
# axil_clk carries a source latency window of -0.3 to +0.3 ns. On the register port's outputs
# sign-off times hold from one end of that window to the other and takes no common part off, while
# the layout's timer takes the common source off, so the outputs' minimum delays are set lower by
# the window's width behind the tree and hold repair pads them as far as sign-off needs. On the
# port's inputs the two timers differed by 0.12 ns in the first routed run (scan_in[6]), which a
# lower minimum delay of 0.15 ns covers.
proc widen_register_port_hold {} {
    set reference [at_mean_arrival axil_clk]
    foreach port [get_ports {axil_* irq scan_in[6] scan_out[6]}] {
        switch [get_property $port direction] {
            input { if {[get_full_name $port] ne "axil_clk"} { set_input_delay {*}$reference -min -0.15 $port } }
            output { set_output_delay {*}$reference -min -0.6 $port }
        }
    }
}

proc save_stage {name} {
    write_db $::env(BUILD)/$name.odb
    write_def $::env(BUILD)/$name.def
}
