// Reference SRAM wrapper: 512x64 macro, read data register and local BIST compare.
module trk_sram_ref (
    input  logic        clk,
    input  logic        rst_n,

    // functional port, driven from registers in the crossbar
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [8:0]  addr,
    input  logic [63:0] din,
    output logic [63:0] dout,           // registered read data

    // BIST port from the March controller
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic [63:0] bist_din,
    input  logic        bist_compare,
    input  logic [63:0] bist_expect,
    input  logic        bist_clear,
    output logic        bist_fail
);

    logic [63:0] macro_dout;
    logic [1:0]  select_q;              // bist_men delayed to the cycle of its read data
    logic        compare_q;
    logic [7:0]  mismatch_q;            // bytes of the read data that differ from the expected word

    // MACRO
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({64{1'b1}})
    );

    // READ DATA REGISTER
    // Clock to DOUT takes most of the period, so nothing may sit before this register.
    always_ff @(posedge clk) begin
        dout <= macro_dout;
    end

    // BIST COMPARE
    // The compare takes two cycles. The broadcast expected word only reaches the byte
    // mismatch flags, and the fail flag sums them a cycle later, since the bus from the
    // controller and the reduction across the macro's data pins do not fit one period.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_q <= 2'b00;
            compare_q <= 1'b0;
            bist_fail <= 1'b0;
        end else begin
            select_q <= {select_q[0], bist_men};
            compare_q <= bist_compare && select_q[1];
            if (bist_clear) begin
                bist_fail <= 1'b0;
            end else if (compare_q && (mismatch_q != 8'd0)) begin
                bist_fail <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 8; i++) begin
            mismatch_q[i] <= (dout[8*i +: 8] != bist_expect[8*i +: 8]);
        end
    end

    // DATASHEET RULE
    // The macro allows no access in the cycle before and the cycle after A_BIST_EN changes.
    // Checked on the falling edge, where no register changes, so that every simulator
    // samples the same values.
    property quiet_around_bist_change;
        @(negedge clk) disable iff (!rst_n)
        (bist_en != $past(bist_en)) |-> (!men && !$past(men) && !bist_men && !$past(bist_men));
    endproperty

    assert property (quiet_around_bist_change);

endmodule
