// Two-flop synchronizer for a level signal, with both flops cleared at once by an active-low clear.
module trk_sync_clear #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             clear_n,
    input  logic [WIDTH-1:0] async_in,
    output logic [WIDTH-1:0] sync_out
);

    logic [WIDTH-1:0] stage1_q;
    logic [WIDTH-1:0] stage2_q;

    // The clear must hold the level that the input takes while the clear is low, so that
    // its release, which has no fixed phase to clk, cannot make the first flop settle late.
    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            stage1_q <= '0;
            stage2_q <= '0;
        end else begin
            stage1_q <= async_in;
            stage2_q <= stage1_q;
        end
    end

    assign sync_out = stage2_q;

endmodule
