// Correlation peak search over the last inverse row pass and 3 x 3 parabolic refinement.
module trk_peak (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    // outputs of the last inverse row pass
    input  logic               search_active,
    input  logic               search_clear,
    input  logic               feed_valid,
    input  logic [3:0][31:0]   feed_sample,         // columns c, c+1, c+64, c+65
    input  logic [4:0]         feed_row,
    input  logic [4:0]         feed_cg,             // c / 2

    // refinement
    input  logic               refine_start,
    input  logic               stop,
    input  logic [31:0]        peak_min,
    output logic               rb_en,               // read-back of one S1 word
    output logic               rb_bank,
    output logic [9:0]         rb_addr,
    input  logic [63:0]        rd_data0,
    input  logic [63:0]        rd_data1,

    output logic               result_valid,
    output logic               result_ok,
    output logic signed [15:0] result_sx,
    output logic signed [15:0] result_sy,
    output logic [31:0]        result_mag,
    output logic               busy
);

    typedef enum logic [3:0] {
        S_IDLE,
        S_WAIT,
        S_EVAL,
        S_READ,
        S_LOAD,
        S_SUM,
        S_ABS,
        S_CHECK,
        S_DIVIDE,
        S_OFFSET,
        S_RESULT
    } state_t;

    state_t state;
    state_t state_next;
    logic   gated_clk;
    logic   pipe_busy;
    logic   clock_enable;

    // CLOCK GATE
    assign clock_enable = !rst_n || search_active || search_clear || feed_valid || refine_start || pipe_busy || (state != S_IDLE) || result_valid;

    trk_clk_gate u_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // READ-BACK RETURN
    // A read-back word arrives four cycles after its request and takes the first two magnitude units.
    logic [3:0]       rb_valid_q;
    logic [3:0]       rb_bank_q;
    logic [63:0]      rb_word;

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            rb_valid_q <= 4'd0;
        end else begin
            rb_valid_q <= {rb_valid_q[2:0], rb_en};
        end
        rb_bank_q <= {rb_bank_q[2:0], rb_bank};
    end

    assign rb_word = rb_bank_q[3] ? rd_data1 : rd_data0;

    // MAGNITUDES
    // Three stages: selected operands, squares, sum. In the refinement the magnitudes
    // of a read-back word stay until the next word.
    logic [3:0][31:0] unit_in;
    logic [3:0][31:0] operand_q;
    logic [3:0][30:0] square_re_q;
    logic [3:0][30:0] square_im_q;
    logic [3:0][31:0] magnitude;
    logic [1:0]       load_q;               // a sample or read-back word in the operand and square stages
    logic             unit_load;

    always_comb begin
        unit_in = feed_sample;
        if (rb_valid_q[3]) begin
            unit_in[0] = rb_word[31:0];
            unit_in[1] = rb_word[63:32];
        end
    end

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            load_q <= 2'b00;
        end else begin
            load_q <= {load_q[0], feed_valid || rb_valid_q[3]};
        end
    end

    assign unit_load = load_q[1] || (state == S_IDLE);

    for (genvar i = 0; i < 4; i++) begin : g_unit
        logic signed [15:0] re;
        logic signed [15:0] im;

        assign re = operand_q[i][15:0];
        assign im = operand_q[i][31:16];

        always_ff @(posedge gated_clk) begin
            operand_q[i] <= unit_in[i];
            square_re_q[i] <= 31'(re * re);
            square_im_q[i] <= 31'(im * im);
        end

        always_ff @(posedge gated_clk) begin
            if (unit_load) begin
                magnitude[i] <= 32'(square_re_q[i]) + 32'(square_im_q[i]);
            end
        end
    end

    // SEARCH PIPELINE
    // A later candidate in the order c, c+1, c+64, c+65 wins only when strictly larger.
    typedef struct packed {
        logic [3:0] in_area;
        logic [4:0] row;
        logic [4:0] cg;
    } tag_t;

    logic [2:0]  tag_valid_q;              // sample in the operand, square and magnitude stages
    tag_t        tag_q [3];
    logic        tag_valid;
    tag_t        tag;
    logic [3:0]  in_area;
    logic        have;
    logic [31:0] pair_mag [2];
    logic [1:0]  pair_take;
    logic [1:0]  pair_valid;
    logic [4:0]  pair_row;
    logic [4:0]  pair_cg;
    logic [31:0] best_mag;
    logic [1:0]  best_index;
    logic        best_valid;
    logic [4:0]  best_row;
    logic [4:0]  best_cg;
    logic [31:0] peak_mag;
    logic [4:0]  peak_row;
    logic [6:0]  peak_col;

    // search area |dx| <= 33 for columns c, c+1, c+64 and c+65
    assign in_area[0] = ({feed_cg, 1'b0} <= 6'd33);
    assign in_area[1] = ({feed_cg, 1'b0} <= 6'd32);
    assign in_area[2] = ({feed_cg, 1'b0} >= 6'd31);
    assign in_area[3] = ({feed_cg, 1'b0} >= 6'd30);

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            tag_valid_q <= 3'd0;
            pair_valid <= 2'b00;
            best_valid <= 1'b0;
        end else begin
            tag_valid_q <= {tag_valid_q[1:0], feed_valid};
            pair_valid[0] <= tag_valid && (tag.in_area[0] || tag.in_area[1]);
            pair_valid[1] <= tag_valid && (tag.in_area[2] || tag.in_area[3]);
            best_valid <= |pair_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        tag_q[0] <= {in_area, feed_row, feed_cg};
        tag_q[1] <= tag_q[0];
        tag_q[2] <= tag_q[1];
    end

    assign tag_valid = tag_valid_q[2];
    assign tag = tag_q[2];

    // pairs
    logic [1:0] take;

    assign take[0] = tag.in_area[1] && (!tag.in_area[0] || magnitude[1] > magnitude[0]);
    assign take[1] = tag.in_area[3] && (!tag.in_area[2] || magnitude[3] > magnitude[2]);

    always_ff @(posedge gated_clk) begin
        pair_mag[0] <= take[0] ? magnitude[1] : magnitude[0];
        pair_mag[1] <= take[1] ? magnitude[3] : magnitude[2];
        pair_take <= take;
        pair_row <= tag.row;
        pair_cg <= tag.cg;
    end

    // best of the cycle
    logic take_high;

    assign take_high = pair_valid[1] && (!pair_valid[0] || pair_mag[1] > pair_mag[0]);

    always_ff @(posedge gated_clk) begin
        best_mag <= take_high ? pair_mag[1] : pair_mag[0];
        best_index <= take_high ? {1'b1, pair_take[1]} : {1'b0, pair_take[0]};
        best_row <= pair_row;
        best_cg <= pair_cg;
    end

    // running maximum
    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            have <= 1'b0;
        end else if (search_clear) begin
            have <= 1'b0;
        end else if (best_valid) begin
            have <= 1'b1;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (best_valid && (!have || best_mag > peak_mag)) begin
            peak_mag <= best_mag;
            peak_row <= best_row;
            peak_col <= {best_index[1], best_cg, best_index[0]};
        end
    end

    assign pipe_busy = (|tag_valid_q) || (|pair_valid) || best_valid || (|rb_valid_q) || (|load_q);

    // PEAK POSITION
    logic signed [5:0] dy;
    logic signed [7:0] dx;
    logic              edge_peak;
    logic              weak_peak;

    assign dy = (peak_row <= 5'd9) ? $signed({1'b0, peak_row}) : $signed({1'b0, peak_row}) - 6'sd32;
    assign dx = (peak_col <= 7'd63) ? $signed({1'b0, peak_col}) : $signed({1'b0, peak_col}) - 8'sd128;
    assign edge_peak = (dy == 6'sd9) || (dy == -6'sd9) || (dx == 8'sd33) || (dx == -8'sd33);
    assign weak_peak = (peak_mag < peak_min);

    // READ-BACK REQUESTS
    // Rows r-1, r, r+1, each as the word holding column c-1 and the word holding c+1.
    // A word is read only after the previous one has been summed.
    logic [2:0]  word_count;
    logic [1:0]  read_offset;
    logic        read_half;
    logic [4:0]  read_row;
    logic [5:0]  read_pair;
    logic [10:0] read_word;

    assign read_offset = (word_count >= 3'd4) ? 2'd2 : ((word_count >= 3'd2) ? 2'd1 : 2'd0);
    assign read_half = word_count[0];
    assign read_row = peak_row + 5'(read_offset) - 5'd1;
    assign read_pair = 6'((read_half ? peak_col + 7'd1 : peak_col - 7'd1) >> 1);
    assign read_word = {read_row, read_pair};
    assign rb_en = (state == S_READ);
    assign rb_bank = ^read_word;
    assign rb_addr = read_word[10:1];

    // NEIGHBOURHOOD SUMS AND DIVIDER
    // One adder serves both. The accumulators hold, for column offset j and row offset i,
    // X1 = sum m(i, +1) - m(i, -1), X2 = sum 2 m(i, 0) - m(i, -1) - m(i, +1), and Y1 and Y2
    // likewise over rows. The division then works in place, with the numerator accumulator
    // as the remainder, and |X1| >= X2 means a quotient of 128 or more.
    localparam logic [1:0] ACC_X1 = 2'd0;
    localparam logic [1:0] ACC_X2 = 2'd1;
    localparam logic [1:0] ACC_Y1 = 2'd2;
    localparam logic [1:0] ACC_Y2 = 2'd3;

    logic [3:0][36:0]   accumulator;
    logic [1:0]         sample;             // even, odd sample of the word
    logic [1:0]         target;             // accumulator of this step
    logic               used;
    logic [1:0]         column_offset;      // 0, 1, 2 for -1, 0, +1
    logic [1:0]         offset;
    logic [36:0]        operand_m;
    logic signed [36:0] operand_a;
    logic signed [36:0] operand_b;
    logic               subtract;
    logic signed [36:0] sum;
    logic               axis;               // 0: x, 1: y
    logic [1:0]         numerator;
    logic [1:0]         denominator;
    logic [2:0]         step;
    logic [7:0]         quotient;
    logic               mode_sum_q;         // adder use of this cycle, decoded from the next state
    logic               mode_abs_q;
    logic               mode_check_q;
    logic               mode_divide_q;
    logic               negative;
    logic signed [8:0]  fx;
    logic signed [8:0]  fy;

    // Word A holds c-1 and, for an odd c, c itself. Word B holds c+1 and, for an even c, c.
    always_comb begin
        if (!read_half) begin
            used = sample[0] || peak_col[0];
            column_offset = (sample[0] && peak_col[0]) ? 2'd1 : 2'd0;
        end else begin
            used = !sample[0] || !peak_col[0];
            column_offset = (!sample[0] && peak_col[0]) ? 2'd2 : (sample[0] ? 2'd2 : 2'd1);
        end
    end

    assign offset = target[1] ? read_offset : column_offset;
    assign operand_m = used ? 37'(sample[0] ? magnitude[1] : magnitude[0]) : 37'd0;
    assign numerator = axis ? ACC_Y1 : ACC_X1;
    assign denominator = axis ? ACC_Y2 : ACC_X2;

    always_comb begin
        operand_a = accumulator[numerator] <<< 1;
        operand_b = accumulator[denominator];
        subtract = 1'b1;
        if (mode_sum_q) begin
            operand_a = accumulator[target];
            operand_b = operand_m;
            subtract = 1'b0;
            if (!target[0]) begin
                subtract = (offset == 2'd0);
                if (offset == 2'd1) begin
                    operand_b = 37'sd0;
                end
            end else if (offset == 2'd1) begin
                operand_b = operand_m <<< 1;
            end else begin
                subtract = 1'b1;
            end
        end else if (mode_abs_q) begin
            operand_a = 37'sd0;
            operand_b = accumulator[numerator];
        end else if (mode_check_q) begin
            operand_a = accumulator[numerator];
        end
    end

    assign sum = operand_a + (subtract ? ~operand_b : operand_b) + 37'(subtract);

    // STATE MACHINE
    // The settle and load counts cover the two magnitude stages ahead of the sum.
    localparam logic [2:0] SETTLE_LAST = 3'd5;  // the search pipeline settles six cycles after the pass
    localparam logic [2:0] LOAD_LAST = 3'd6;    // four cycles to the read data, three to its magnitudes

    logic       abandon;
    logic [2:0] wait_count;
    logic       not_positive;
    logic       last_step;

    assign not_positive = accumulator[denominator][36] || (accumulator[denominator] == 37'd0);
    assign last_step = (step == 3'd6);

    always_comb begin
        state_next = state;
        case (state)
            S_IDLE: begin
                if (refine_start) begin
                    state_next = S_WAIT;
                end
            end
            S_WAIT: begin
                if (wait_count == SETTLE_LAST) begin
                    state_next = S_EVAL;
                end
            end
            S_EVAL: begin
                state_next = (edge_peak || weak_peak) ? S_RESULT : S_READ;
            end
            S_READ: begin
                state_next = S_LOAD;
            end
            S_LOAD: begin
                if (wait_count == LOAD_LAST) begin
                    state_next = S_SUM;
                end
            end
            S_SUM: begin
                if (target == 2'd3 && sample[0]) begin
                    state_next = (word_count == 3'd5) ? S_ABS : S_READ;
                end
            end
            S_ABS: begin
                state_next = S_CHECK;
            end
            // a divisor that is not positive gives 0, a quotient of 128 or more saturates
            S_CHECK: begin
                state_next = (not_positive || !sum[36]) ? S_OFFSET : S_DIVIDE;
            end
            S_DIVIDE: begin
                if (last_step) begin
                    state_next = S_OFFSET;
                end
            end
            S_OFFSET: begin
                state_next = axis ? S_RESULT : S_ABS;
            end
            default: begin
                state_next = S_IDLE;
            end
        endcase
    end

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            state <= S_IDLE;
            mode_sum_q <= 1'b0;
            mode_abs_q <= 1'b0;
            mode_check_q <= 1'b0;
            mode_divide_q <= 1'b0;
        end else begin
            state <= state_next;
            mode_sum_q <= (state_next == S_SUM);
            mode_abs_q <= (state_next == S_ABS);
            mode_check_q <= (state_next == S_CHECK);
            mode_divide_q <= (state_next == S_DIVIDE);
        end
    end

    // accumulators and divider
    always_ff @(posedge gated_clk) begin
        if (state == S_EVAL) begin
            accumulator <= '0;
        end else if (mode_sum_q) begin
            accumulator[target] <= sum;
        end else if (mode_abs_q) begin
            if (accumulator[numerator][36]) begin
                accumulator[numerator] <= sum;
            end
        end else if (mode_divide_q) begin
            accumulator[numerator] <= sum[36] ? accumulator[numerator] <<< 1 : sum;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            abandon <= 1'b0;
            result_valid <= 1'b0;
            wait_count <= 3'd0;
            word_count <= 3'd0;
            sample <= 2'd0;
            target <= 2'd0;
            axis <= 1'b0;
            step <= 3'd0;
        end else begin
            result_valid <= 1'b0;
            if (stop && state != S_IDLE) begin
                abandon <= 1'b1;
            end
            case (state)
                S_IDLE: begin
                    wait_count <= 3'd0;
                    if (refine_start) begin
                        abandon <= 1'b0;
                    end
                end

                S_WAIT: begin
                    wait_count <= wait_count + 3'd1;
                end

                S_EVAL: begin
                    word_count <= 3'd0;
                    axis <= 1'b0;
                    fx <= 9'sd0;
                    fy <= 9'sd0;
                end

                S_READ: begin
                    wait_count <= 3'd0;
                    sample <= 2'd0;
                    target <= 2'd0;
                end

                S_LOAD: begin
                    wait_count <= wait_count + 3'd1;
                end

                S_SUM: begin
                    target <= target + 2'd1;
                    if (target == 2'd3) begin
                        sample <= sample + 2'd1;
                        if (sample[0]) begin
                            word_count <= word_count + 3'd1;
                        end
                    end
                end

                S_ABS: begin
                    negative <= accumulator[numerator][36];
                    quotient <= 8'd0;
                    step <= 3'd0;
                end

                S_CHECK: begin
                    if (not_positive || !sum[36]) begin
                        quotient <= not_positive ? 8'd0 : 8'd128;
                    end
                end

                S_DIVIDE: begin
                    quotient <= {quotient[6:0], !sum[36]};
                    step <= step + 3'd1;
                end

                // The sign is applied a cycle after the last quotient bit, to keep the
                // negation out of the adder path.
                S_OFFSET: begin
                    axis <= 1'b1;
                    if (axis) begin
                        fy <= signed_offset(quotient, negative);
                    end else begin
                        fx <= signed_offset(quotient, negative);
                    end
                end

                S_RESULT: begin
                    result_valid <= !abandon && !stop;
                end

                default: begin
                end
            endcase
        end
    end

    function automatic logic signed [8:0] signed_offset(input logic [7:0] magnitude_value, input logic sign);
        logic signed [8:0] value;
        value = $signed({1'b0, magnitude_value});
        return sign ? -value : value;
    endfunction

    // RESULT
    assign result_ok = !(edge_peak || weak_peak);
    assign result_sx = 16'($signed({dx, 8'd0}) + fx);
    assign result_sy = 16'($signed({dy, 8'd0}) + fy);
    assign result_mag = peak_mag;
    assign busy = (state != S_IDLE) || pipe_busy;

endmodule
