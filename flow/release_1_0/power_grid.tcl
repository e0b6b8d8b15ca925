source flow/release_1_0/setup.tcl
open_stage 2_scan
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the cells, Metal5 straps across and TopMetal1 straps up; the chip's TopMetal2
# feeds the TopMetal1 straps at five taps a net. The rails join TopMetal1 through narrow stacks so
# that Metal2 to Metal4 keep their vertical tracks. The Metal5 straps alternate between the nets
# every five rows and run midway between two rails, clear of the stacks that rise from them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.4 -pitch 37.8 -offset 1.89
add_pdn_stripe -grid core -layer TopMetal1 -width 8.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The macros' supplies are upright Metal4 pins; the Metal5 straps cross and join them.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# Every shape of both nets, the macros' pins among them, must join the grid.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_grid
