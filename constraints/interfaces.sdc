source /opt/signoff/sdc.tcl

# PIXEL STREAM
set outside [at_mean_arrival pix_clk]
set pixel_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser}]
set_input_delay {*}$outside -max 9.0 $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs
set_output_delay {*}$outside -max 9.0 [get_ports pix_tready]
set_output_delay {*}$outside -min 0.0 [get_ports pix_tready]

# GALVO OFFSETS
set outside [at_mean_arrival clk_core]
set planner_inputs [get_ports {plan_in_valid plan_in_data[*] plan_out_ready}]
set planner_outputs [get_ports {plan_in_ready plan_out_valid plan_out_data[*]}]
set_input_delay {*}$outside -max 3.8 $planner_inputs
set_input_delay {*}$outside -min 0.0 $planner_inputs
set_output_delay {*}$outside -max 4.7 $planner_outputs
set_output_delay {*}$outside -min 0.0 $planner_outputs

# REGISTER PORT
set outside [at_mean_arrival axil_clk]
set register_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
                                 axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set register_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready
                                  axil_rvalid axil_rdata[*] axil_rresp[*] irq}]
set_input_delay {*}$outside -max 7.5 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max 7.5 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# RESETS
# The resets are asynchronous and bounded in the crossing constraints. rst_core_n and pix_rst_n
# get a zero delay that only names their clock; axil_rst_n comes from the chip's register-domain
# logic and keeps the register port's budget.
set_input_delay {*}[at_mean_arrival clk_core] 0.0 [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival pix_clk] 0.0 [get_ports pix_rst_n]
set outside [at_mean_arrival axil_clk]
set_input_delay {*}$outside -max 7.5 [get_ports axil_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports axil_rst_n]

# TEST PORTS
# The tester keeps 40% of each clock's period in every mode. Chains 0 to 5 shift on clk_core,
# chain 6 on axil_clk and chain 7 on pix_clk.
foreach {clock chains} {clk_core {0 1 2 3 4 5} axil_clk 6 pix_clk 7} {
    set outside [at_mean_arrival $clock]
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set inputs [get_ports [lmap k $chains {string cat "scan_in\[$k\]"}]]
    set outputs [get_ports [lmap k $chains {string cat "scan_out\[$k\]"}]]
    if {$clock eq "clk_core"} {
        set outputs [concat $outputs [get_ports {mbist_done mbist_fail}]]
    }
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
}
