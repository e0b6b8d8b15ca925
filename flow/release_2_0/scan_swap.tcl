source flow/release_2_0/setup.tcl
read_db $::env(BUILD)/1_floorplan.odb
set block [ord::get_db_block]

# SCAN CELLS
# Mux-D scan: each flop is replaced by sg13g2_sdfrbpq_1 under the same name, on the same D, CLK,
# RESET_B and Q nets. The scan enable reaches every SCE now, so that placement and repair see its
# load; SCD is wired when the chains are stitched after the first global placement. The cells
# differ in pin count, so the flop is made anew rather than swapped.
set scan_cell [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "sg13g2_dfrbpq_1"} {
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK RESET_B Q} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_cell $name]
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SCE] connect $scan_enable
        incr swapped
    } elseif {[$master isSequential] && ![$master isBlock] && [$master getName] ni {sg13g2_slgcp_1 sg13g2_sdfrbpq_1}} {
        error "[$inst getName] is a [$master getName], which has no scan cell here"
    }
}
puts "scan cells: $swapped flops swapped"

save_stage 2_scan
