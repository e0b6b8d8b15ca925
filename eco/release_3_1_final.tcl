# Release 3.1's database from the spliced DEF: release 3.0's cells and held wiring, and the touched
# nets as the scratch session routed them
source flow/setup.tcl
set ::clock_tree_built 1
read_def $::env(ECO_SPLICED_DEF)
read_constraints
file mkdir $::env(ECO_REPORTS)

write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
write_verilog $::env(ECO_OUT).v
puts "antenna violations: [check_antennas -report_file $::env(ECO_REPORTS)/antenna.rpt]"

# NEW PATH
# The spares' paths on the flow's extraction, without the sign-off's scaling by corner: an
# estimate, which the sign-off's timing of the same DEF replaces
set_extraction_rules_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
extract_parasitics -for_timing
set drivers [get_pins -of_objects [get_nets eco_3_1_*] -filter "direction == output"]
foreach scene {func_slow func_fast mbist_slow mbist_fast} {
    set_mode $scene
    file delete $::env(ECO_REPORTS)/spare_paths_$scene.rpt
    foreach pin $drivers {
        report_checks -path_delay max -through $pin -digits 3 -fields {cap slew fanout} >> $::env(ECO_REPORTS)/spare_paths_$scene.rpt
        report_checks -path_delay min -through $pin -digits 3 -fields {cap slew fanout} >> $::env(ECO_REPORTS)/spare_paths_$scene.rpt
    }
    puts "$scene: worst setup [format %.3f [worst_slack -max]], worst hold [format %.3f [worst_slack -min]]"
}
