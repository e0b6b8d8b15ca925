include = "signoff/gingham_trk.limits.toml"
design = "design.json"

# CLOCK DOMAINS
# axil_clk is clk_core divided by two outside the block, with its edges within 0.3 ns of every
# other clk_core edge, and the SDC times the two as related.
related_clocks = [["clk_core", "axil_clk"]]

# Release 1.1: the functional ECO on the IR ECO's database of release 1.0. make eco-1.1 and
# make eco-1.1-gds write the layout, and make signoff runs this file. Everything but the layout, the
# [frozen] table and the goals is the block's own configuration.
# files.synth is the RTL of rtl/ synthesized again (make synth-1.1).
[files]
synth = "build/synth_1_1/gingham_trk.v"
def = "build/eco_1_1/gingham_trk_1_1.def"
gds = "build/eco_1_1/gingham_trk_1_1.gds"

# FROZEN DATABASE
# The ECO changes the logic of one register's D (R35) with three new cells, adds the spare cells
# and their ties, steps the cells on the notch's edge off it, and reroutes the nets that these
# touch. Logic and the netlist change by design.
[frozen]
start = "build/eco/gingham_trk_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*", "input6750", "input6756", "input6757", "input6759", "input6761", "input6767", "input6770",
          "input6771", "input6772", "input6773", "input6774", "output6861", "output6870",
          "u_fit.out_data_q[27]$_DFFE_PP_", "u_fit.out_data_q[42]$_DFFE_PP_"]
reason = "the spare flip-flops (spare_*) are new register cells, with their clock pins tied low; the fifteen cells that touched the notch's west edge (the planner port's buffers and two of its registers) step one site or more off it, so that their wells stay inside the outline"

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
from = ["u_pix_if.rd_gray_q", "u_pix_if.flush_req_q", "u_ctrl.hold_q"]
reason = "read pointer in Gray code, flush request and BIST hold, each into two flops on pix_clk"

[[crossing]]
scheme = "qualified"
from = ["u_pix_if.mem_q"]
reason = "FIFO words are read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "axil_rst_n", "pix_rst_n"]
modes = ["func", "mbist"]
reason = "each reset enters through its own two-flop synchronizer; pix_rst_n asserts asynchronously and releases through it"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains stitched after global placement"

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
# The release 1.0 IR ECO database (run 16) had a worst drop of 3.79 mV, which its own goal held
# under 3.9 mV, +0.608 ns of setup slack and +0.056 ns of hold slack at the fast corner. This ECO
# keeps the drop goal and gives away at most 0.02 ns of either slack.
[[goal]]
figure = "ir_drop_mv"
max = 3.9

[[goal]]
figure = "setup_slack_ns"
min = 0.588

[[goal]]
figure = "hold_slack_ns"
min = 0.036
