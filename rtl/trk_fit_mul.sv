// Sequential signed multiplier, one multiplier bit a cycle.
module trk_fit_mul (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic signed [21:0] multiplicand,
    input  logic signed [15:0] multiplier,
    output logic               done,
    output logic signed [33:0] product      // low bits of the product, which every product of the fit fits
);

    logic        busy_q;
    logic [3:0]  count_q;
    logic signed [21:0] multiplicand_q;
    logic signed [22:0] high_q;             // partial product above the bits shifted out
    logic [15:0] low_q;                     // multiplier bits out, product bits in
    logic        done_q;

    // The sign bit of the multiplier carries weight -2^15, so the last step subtracts.
    logic               last;
    logic signed [23:0] addend;
    logic signed [23:0] sum;

    assign last   = (count_q == 4'd0);
    assign addend = low_q[0] ? 24'(multiplicand_q) : 24'sd0;
    assign sum    = last ? 24'(high_q) - addend : 24'(high_q) + addend;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
            done_q <= 1'b0;
        end else begin
            done_q <= 1'b0;
            if (start) begin
                busy_q <= 1'b1;
            end else if (busy_q && last) begin
                busy_q <= 1'b0;
                done_q <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            count_q        <= 4'd15;
            multiplicand_q <= multiplicand;
            high_q         <= '0;
            low_q          <= multiplier;
        end else if (busy_q) begin
            count_q <= count_q - 4'd1;
            high_q  <= sum[23:1];
            low_q   <= {sum[0], low_q[15:1]};
        end
    end

    assign done    = done_q;
    assign product = $signed({high_q[17:0], low_q});

endmodule
