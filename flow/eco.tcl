source flow/setup.tcl
open_stage 9_routed
set block [ord::get_db_block]

# POWER GRID ECO
# The frozen database gains straps and vias where the IR map of the routed design shows the drop,
# at the L's inner corner and at the SRAM pin edges, and clock buffers bunched there are spread.
# The edits are listed in the ECO's own file, one strap or move a line.
source $::env(ECO_EDITS)

# The touched nets are routed again on top of the frozen wiring.
global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(BUILD)/reports/eco_drc.rpt

save_stage 10_eco
