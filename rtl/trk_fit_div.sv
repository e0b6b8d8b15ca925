// Sequential signed divider, quotient truncated toward zero.
module trk_fit_div (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic signed [27:0] dividend,
    input  logic        [15:0] divisor,     // not zero
    output logic               done,
    output logic signed [27:0] quotient
);

    logic        busy_q;
    logic [4:0]  count_q;
    logic        negative_q;
    logic [15:0] divisor_q;
    logic [15:0] remainder_q;
    logic [27:0] shift_q;                   // dividend bits out, quotient bits in
    logic        done_q;

    logic [16:0] trial;
    logic        fits;

    // RESTORING STEP
    assign trial = {remainder_q, shift_q[27]};
    assign fits  = (trial >= {1'b0, divisor_q});

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
            done_q <= 1'b0;
        end else begin
            done_q <= 1'b0;
            if (start) begin
                busy_q <= 1'b1;
            end else if (busy_q && (count_q == 5'd0)) begin
                busy_q <= 1'b0;
                done_q <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            count_q     <= 5'd27;
            negative_q  <= dividend[27];
            divisor_q   <= divisor;
            remainder_q <= '0;
            shift_q     <= dividend[27] ? 28'(-dividend) : 28'(dividend);
        end else if (busy_q) begin
            count_q     <= count_q - 5'd1;
            remainder_q <= fits ? 16'(trial - {1'b0, divisor_q}) : trial[15:0];
            shift_q     <= {shift_q[26:0], fits};
        end
    end

    assign done     = done_q;
    assign quotient = negative_q ? -$signed(shift_q) : $signed(shift_q);

endmodule
