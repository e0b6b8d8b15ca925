kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling, twice the planned 31,000

[limits]
# 2% at 1.25 times the power-virus load, taken at the virus's own load because static drop scales with current
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
workload = "test=power_virus"
# The chip's TopMetal2 straps meet the block's TopMetal1 straps at five fixed taps a rail, none over the notch
sources.VDD = [["TopMetal1", 620.00, 530.15], ["TopMetal1", 1760.00, 530.15], ["TopMetal1", 2960.00, 530.15],
               ["TopMetal1", 620.00, 1696.46], ["TopMetal1", 1760.00, 1696.46]]
sources.VSS = [["TopMetal1", 590.00, 530.15], ["TopMetal1", 1790.00, 530.15], ["TopMetal1", 2930.00, 530.15],
               ["TopMetal1", 590.00, 1696.46], ["TopMetal1", 1790.00, 1696.46]]

# CLOCKS
# The 120 MHz grade: clk_core at 8.333 ns and axil_clk divided by two from it. The pixel clock, scan shift
# and every port budget in ns are those of the 106 MHz block.
[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "axil_clk"
modes = ["func", "mbist"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "pix_clk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# PIXEL STREAM
[[timing.port]]
name = ["pix_tdata", "pix_tvalid", "pix_tready", "pix_tlast", "pix_tuser"]
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# GALVO OFFSETS
[[timing.port]]
name = ["plan_in_valid", "plan_in_ready", "plan_in_data", "plan_out_valid", "plan_out_ready", "plan_out_data"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.7]

# REGISTER PORT
[[timing.port]]
name = ["axil_awvalid", "axil_awready", "axil_awaddr", "axil_wvalid", "axil_wready", "axil_wdata", "axil_wstrb",
        "axil_bvalid", "axil_bready", "axil_bresp", "axil_arvalid", "axil_arready", "axil_araddr",
        "axil_rvalid", "axil_rready", "axil_rdata", "axil_rresp", "irq"]
modes = ["func", "mbist"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT AND LATENCY
# Both figures scale inversely with the butterfly count, so each is held as cycles times units.
[[goal]]
figure = "strip_unit_cycles"
value = "bench_strip_cycles * bench_bfly_units"
max = 90000

[[goal]]
figure = "latency_unit_cycles"
value = "bench_latency_cycles * bench_bfly_units"
max = 48000

[[goal]]
figure = "bench_bfly_units"
min = 1
max = 3

# OUTLINE AT RTL FREEZE
# 53% utilization over the L gives a bounding box of 3,550.08 x 2,120.58 um, the notch a third of the width and 40% of the height
[[goal]]
figure = "die_area_um2"
max = 7528229
