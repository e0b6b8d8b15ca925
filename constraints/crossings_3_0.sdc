# RESETS AND STATIC INPUTS
# Each of these inputs changes with no fixed phase to any clock and enters through a two-flop
# synchronizer on its own clock (pix_rst_n also clears that synchronizer at once). The wire to
# the synchronizer is held within one period of its clock, so that the synchronizer keeps its
# settling time; hold has no meaning there.
foreach {port clock stages} {
    rst_core_n  clk_core u_rst_core.stage1_q*
    axil_rst_n  axil_clk u_rst_axil.stage1_q*
    pix_rst_n   pix_clk  u_rst_pix.stage*
    mbist_en    clk_core u_mbist_sync.stage1_q*
} {
    set_max_delay -ignore_clock_latency [get_property [get_clocks $clock] period] \
        -from [get_ports $port] -to [get_cells $stages]
    set_false_path -hold -from [get_ports $port] -to [get_cells $stages]
}

# PIXEL FIFO
# The Gray-coded pointers and the flush handshake levels cross between pix_clk and clk_core into
# synchronizers. The read pointer can step on consecutive core edges, and these bounds leave out
# the launching registers' clock arrivals, so every such wire is bounded by half the mode's core
# period: with the skew target added, a bit settles before its neighbour's next change can start.
# Hold is not checked.
set core_period [get_property [get_clocks clk_core] period]
set pointer_bound [expr {$core_period / 2.0}]
set into_core [get_cells {u_pix_if.u_wr_sync.stage1_q* u_pix_if.u_sync_up.stage1_q* u_pix_if.u_sync_ack.stage1_q*}]
set into_pixel [get_cells {u_pix_if.u_rd_sync.stage1_q* u_pix_if.u_sync_flush.stage1_q* u_pix_if.u_sync_hold.stage1_q*}]
set_max_delay -ignore_clock_latency $pointer_bound -from [get_clocks pix_clk] -to $into_core
set_false_path -hold -from [get_clocks pix_clk] -to $into_core
set_max_delay -ignore_clock_latency $pointer_bound -from [get_clocks clk_core] -to $into_pixel
set_false_path -hold -from [get_clocks clk_core] -to $into_pixel

# The core's reset, taken after its test bypass, clears the flush synchronizer on pix_clk at once,
# and the register behind it takes the request at the next pix_clk edge. The wires to the clear
# pins are bounded as the crossing wires above, and the interface's bound on when the pixel port
# closes counts this bound, the clock's insertion delay and the clear's arc to Q. Removal is not
# checked: the request at the synchronizer's input already holds the cleared level at the release,
# except after a reset of one core cycle, when both change on the same core edge and the first
# stage can take the old level once, which the flush handshake absorbs as a second acknowledge.
set flush_clear [get_pins {u_pix_if.u_sync_flush.stage1_q*/RESET_B u_pix_if.u_sync_flush.stage2_q*/RESET_B}]
set_max_delay -ignore_clock_latency $pointer_bound -from [get_clocks clk_core] -to $flush_clear
set_false_path -hold -from [get_clocks clk_core] -to $flush_clear

# A FIFO word is written on pix_clk and read on clk_core only after its write pointer has passed
# the synchronizer, two core cycles later at least, so the read is bounded by one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_cells u_pix_if.mem_q*] -to [get_cells u_pix_if.word_q*]
set_false_path -hold -from [get_cells u_pix_if.mem_q*] -to [get_cells u_pix_if.word_q*]
