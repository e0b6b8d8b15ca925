// Clock gate wrapper around the kit's scan-enabled integrated clock gate.
module trk_clk_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,    // forces the clock on during shift
    output logic gated_clk
);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (scan_en),
        .GCLK (gated_clk)
    );

endmodule
