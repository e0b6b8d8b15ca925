# The router's scratch session: the patched DEF with every net but the touched ones held as fixed
# special wiring, so that only the touched nets are routed and no other wire moves.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(SRAM_LEFS)] { read_lef $lef }
read_def $::env(ECO_HELD_DEF)
set_thread_count $::env(THREADS)

# ROUTING
# Metal1 to Metal4 only, so that Metal5, TopVia1 and TopMetal1 and their masks stay as they are.
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
global_route -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt -verbose
detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -droute_end_iter 64 \
    -bottom_routing_layer Metal1 -top_routing_layer Metal4
if {[llength [info procs after_eco_route]]} {
    after_eco_route
}
write_def $::env(ECO_ROUTED_DEF)
