include = "signoff/gingham_trk_3_0.limits.toml"
design = "design_3_2.json"

# CLOCK DOMAINS
# axil_clk is clk_core divided by two outside the block, with its edges within 0.3 ns of every
# other clk_core edge, and the SDC times the two as related.
related_clocks = [["clk_core", "axil_clk"]]

# Release 3.2: the two-unit block at 120 MHz with the ID of release 3.1 and the pixel port closed
# at once by a core reset, synthesized from rtl/ and laid out by flow/ in release 1.1's outline,
# with the ports, pins and supply taps that the chip has integrated from release 1.1. The design
# file gives the bench the grade's periods and names the benches that expect the ID's version 2.
# make signoff writes the layout and runs this file.
[files]
synth = "build/layout_3_2/synth/gingham_trk.v"
def = "build/layout_3_2/10_routed.def"
gds = "build/layout_3_2/gingham_trk.gds"

# FROZEN PORTS, PINS AND OUTLINE
# Placement, clock tree and routing are new, and so are the netlist's cells. What the chip has
# integrated stays exactly as release 1.1 left it.
[frozen]
start = "build/eco_1_1/gingham_trk_1_1.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.2 is a new layout of the two-unit block at 120 MHz for the same place in the chip: its ports, their pins and order, and the outline are those of release 1.1, which the chip has integrated"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_3_0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_3_0.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist_3_0.sdc"]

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
# The chip's five taps a rail are in the locked limits.
[power]
# The virus window starts once the first strip of random data enters, after reset and capture.
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_pix_if.wr_gray_q", "u_pix_if.pix_up_q", "u_pix_if.flush_ack_q"]
reason = "write pointer in Gray code, pixel-side release and flush acknowledge, each into two flops on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_pix_if.rd_gray_q", "u_pix_if.flush_idle_q", "u_ctrl.hold_q"]
reason = "read pointer in Gray code, flush request (low while requested) and BIST hold, each into two flops on pix_clk; the core's synchronized reset clears the flush request's two flops"

[[crossing]]
scheme = "qualified"
from = ["u_pix_if.mem_q"]
reason = "FIFO words are read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "axil_rst_n", "pix_rst_n"]
modes = ["func", "mbist"]
reason = "each reset enters through its own two-flop synchronizer; pix_rst_n asserts asynchronously and releases through it"

[[crossing]]
scheme = "reset"
from = ["u_rst_core.stage2_q"]
modes = ["func", "mbist"]
reason = "the core's synchronized reset clears the pixel input's flush synchronizer, a two-flop chain on pix_clk, at once; at its release the chain's input already holds the cleared level"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains stitched after global placement"

# EXTRA BENCH
# The block's resets in scan test mode, where each pin reaches its domain without the synchronizer:
# the sign-off's top testbench runs in functional mode only.
[[extra_bench]]
top = "gingham_trk_test_mode_tb"
files = ["tests/bench/gingham_trk_test_mode_tb.sv"]
plusargs = ["+test=test_mode"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every access is answered OKAY"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

# TARGETS
# Release 3.0's, derived in the specification's section on release 3.0.
[[goal]]
figure = "cell_area_um2"
max = 960000

[[goal]]
figure = "placed_cells"
max = 67000

[[goal]]
figure = "bench_bfly_units"
min = 2
max = 2

[[goal]]
figure = "bench_strip_cycles"
max = 35000

[[goal]]
figure = "bench_latency_cycles"
max = 21200

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.15

[[goal]]
figure = "setup_slack_mbist_slow_1p08V_125C_ns"
min = 0.15

[[goal]]
figure = "hold_slack_ns"
min = 0.030

[[goal]]
figure = "clock_skew_ns"
max = 0.6

[[goal]]
figure = "clock_latency_ns"
max = 3.0
