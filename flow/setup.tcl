# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(SRAM_LEFS)] { read_lef $lef }
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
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

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    lef_via_values
    if {[info exists ::clock_tree_built]} {
        widen_register_port_hold
    }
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
