// Sequential signed divider, quotient truncated toward zero.
module trk_fit_div (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic signed [25:0] dividend,
    input  logic        [11:0] divisor,     // not zero
    output logic               done,
    output logic signed [25:0] quotient     // held until the next start
);

    logic        busy_q;
    logic [4:0]  count_q;
    logic        negative_q;
    logic [11:0] divisor_q;
    logic [11:0] remainder_q;
    logic [25:0] shift_q;                   // dividend bits out, quotient bits in
    logic        done_q;

    logic [12:0] trial;
    logic        fits;

    // RESTORING STEP
    assign trial = {remainder_q, shift_q[25]};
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
            count_q     <= 5'd25;
            negative_q  <= dividend[25];
            divisor_q   <= divisor;
            remainder_q <= '0;
            shift_q     <= dividend[25] ? 26'(-dividend) : 26'(dividend);
        end else if (busy_q) begin
            count_q     <= count_q - 5'd1;
            remainder_q <= fits ? 12'(trial - {1'b0, divisor_q}) : trial[11:0];
            shift_q     <= {shift_q[24:0], fits};
        end
    end

    assign done     = done_q;
    assign quotient = negative_q ? -$signed(shift_q) : $signed(shift_q);

endmodule
