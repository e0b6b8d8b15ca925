source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(ROUTED_DB)
read_constraints
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
extract_parasitics -for_timing

# ARRIVALS
# One section for each clock and corner, one line for each clock pin on a rising edge: its kind
# (register, sram or gate), its name and its early and late arrival. The source latency is in
# both, so a window that is symmetric about the edge drops out of their middle.
set out [open $::env(ARRIVALS) w]
foreach corner {slow fast} {
    set scene func_$corner
    foreach clock {clk_core axil_clk pix_clk} {
        puts $out "CLOCK $clock $corner"
        set head "($clock ^) r "
        set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
        if {$clock eq "clk_core"} {
            lappend pins {*}[get_pins -hierarchical {*/A_CLK */A_BIST_CLK}]
        }
        set seen {}
        foreach pin $pins {
            if {[dict exists $seen [get_full_name $pin]]} continue
            dict set seen [get_full_name $pin] 1
            set cell [$pin instance]
            set inst [[ord::get_db_block] findInst [get_full_name $cell]]
            if {[[$inst getMaster] isBlock]} {
                set kind sram
            } elseif {[llength [get_pins -of_objects $cell -filter "direction == output && is_clock == 1"]]} {
                set kind gate
            } else {
                set kind register
            }
            with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
                error "no arrival of $clock at [get_full_name $pin] in $scene"
            }
            puts $out "$kind [get_full_name $pin] $early $late"
        }
    }
}
close $out
