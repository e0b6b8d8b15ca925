// Sequential signed multiplier, one multiplier bit a cycle.
module trk_fit_mul (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic signed [23:0] multiplicand,
    input  logic signed [15:0] multiplier,
    output logic               done,
    output logic signed [39:0] product
);

    logic        busy_q;
    logic [3:0]  count_q;
    logic [39:0] addend_q;                  // multiplicand shifted to the current bit
    logic [15:0] bits_q;
    logic [39:0] sum_q;
    logic        done_q;

    // The sign bit of the multiplier carries weight -2^15, so the last step subtracts.
    logic [39:0] step;

    assign step = (count_q == 4'd0) ? -addend_q : addend_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
            done_q <= 1'b0;
        end else begin
            done_q <= 1'b0;
            if (start) begin
                busy_q <= 1'b1;
            end else if (busy_q && (count_q == 4'd0)) begin
                busy_q <= 1'b0;
                done_q <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            count_q  <= 4'd15;
            addend_q <= 40'(multiplicand);
            bits_q   <= multiplier;
            sum_q    <= '0;
        end else if (busy_q) begin
            count_q  <= count_q - 4'd1;
            addend_q <= addend_q << 1;
            bits_q   <= bits_q >> 1;
            if (bits_q[0]) begin
                sum_q <= sum_q + step;
            end
        end
    end

    assign done    = done_q;
    assign product = $signed(sum_q);

endmodule
