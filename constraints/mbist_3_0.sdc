# CLOCKS
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name axil_clk -period 16.666 [get_ports axil_clk]
create_clock -name pix_clk -period 20.0 [get_ports pix_clk]

# axil_clk is divided from clk_core outside the block, and its edges reach our pin up to 0.3 ns
# either side of the clk_core edge that it follows. That window is a source latency, so paths
# between the two clocks are timed as synchronous.
set_clock_latency -source -early -0.3 [get_clocks axil_clk]
set_clock_latency -source -late 0.3 [get_clocks axil_clk]

# MODE
# Memory test at speed: the tester raises mbist_en and keeps scan and the reset bypass off.
set_case_analysis 1 [get_ports mbist_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc
source constraints/interfaces.sdc
source constraints/crossings_3_0.sdc
