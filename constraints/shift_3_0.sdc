# CLOCKS
# The tester drives all three clocks at 25 MHz in step.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name axil_clk -period 40.0 [get_ports axil_clk]
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]

# MODE
# Scan shift: test_mode bypasses the reset synchronizers and scan_en selects the chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# TESTER
# Every port has 40% of the 40 ns period on the tester, against the clock of its interface.
foreach {clock inputs outputs} {
    pix_clk  {pix_rst_n pix_tdata[*] pix_tvalid pix_tlast pix_tuser scan_in[7]}
             {pix_tready scan_out[7]}
    clk_core {rst_core_n plan_in_valid plan_in_data[*] plan_out_ready mbist_en scan_in[0] scan_in[1]
              scan_in[2] scan_in[3] scan_in[4] scan_in[5]}
             {plan_in_ready plan_out_valid plan_out_data[*] mbist_done mbist_fail scan_out[0]
              scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
    axil_clk {axil_rst_n axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
              axil_bready axil_arvalid axil_araddr[*] axil_rready scan_in[6]}
             {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid
              axil_rdata[*] axil_rresp[*] irq scan_out[6]}
} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max 16.0 [get_ports $inputs]
    set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
    set_output_delay {*}$outside -max 16.0 [get_ports $outputs]
    set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
}

source constraints/crossings_3_0.sdc
