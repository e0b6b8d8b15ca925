// Reset synchronizer, with a bypass for scan test.
module trk_reset_sync #(
    parameter bit ASYNC_ASSERT = 1'b0    // 1: assert at once, release on the clock
) (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic stage1_q;
    logic stage2_q;

    // ASSERT AND RELEASE
    // The synchronous form keeps reset assertion on a clock edge, so the
    // domain's logic and ports change only where setup and hold are checked.
    if (ASYNC_ASSERT) begin : g_async
        always_ff @(posedge clk or negedge rst_in_n) begin
            if (!rst_in_n) begin
                stage1_q <= 1'b0;
                stage2_q <= 1'b0;
            end else begin
                stage1_q <= 1'b1;
                stage2_q <= stage1_q;
            end
        end
    end else begin : g_sync
        always_ff @(posedge clk) begin
            stage1_q <= rst_in_n;
            stage2_q <= stage1_q;
        end
    end

    // TEST BYPASS
    // The bypass is a kit cell, kept through synthesis, so that the reset port reaches the
    // domain's logic only through this mux and never merges into the logic behind it.
    sg13g2_mux2_1 u_bypass (
        .A0 (stage2_q),
        .A1 (rst_in_n),
        .S  (test_mode),
        .X  (rst_out_n)
    );

endmodule
