include = "signoff/gingham_trk.limits.toml"
design = "design.json"

[files]
synth = "build/layout/synth/gingham_trk.v"
def = "build/layout/6_placed.def"
gds = "build/layout/gingham_trk.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# RESETS
# axil_rst_n is synchronized on axil_clk and keeps the register port's budget.
[[timing.port]]
name = "axil_rst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 7.5]

# TEST PORTS
# The tester keeps 40% of each clock's period: in shift on every port, and in the other modes on
# the scan and BIST status ports, against the clock of each chain (six on clk_core, one on
# axil_clk, one on pix_clk).
[[timing.port]]
name = ["scan_in", "scan_out", "mbist_done", "mbist_fail"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# MACROS
# Eight spectrum SRAMs (u_engine.u_spec[0..7]) and four reference SRAMs (u_engine.u_ref[0..3]).
# Their Liberty is the kit's own, which gives A_DOUT a capacitance limit of 0.064 pF; the flow
# platform's copy writes it as the string "6.4e-14", which reads as 6.4e-14 pF.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# POWER
# The five taps a rail, at (W/6, 0.25H), (W/2, 0.25H), (5W/6, 0.25H), (W/6, 0.8H) and (W/2, 0.8H)
# of the 3,550.08 x 2,150.82 um box, each on the nearest TopMetal1 strap of its net (from
# scripts/power_taps.py on the placed DEF).
[power]
sources.VDD = [["TopMetal1", 620.00, 537.71], ["TopMetal1", 1760.00, 537.71], ["TopMetal1", 2960.00, 537.71], ["TopMetal1", 620.00, 1720.66], ["TopMetal1", 1760.00, 1720.66]]
sources.VSS = [["TopMetal1", 590.00, 537.71], ["TopMetal1", 1790.00, 537.71], ["TopMetal1", 2930.00, 537.71], ["TopMetal1", 590.00, 1720.66], ["TopMetal1", 1790.00, 1720.66]]
