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
        S_COLLECT,
        S_SETUP,
        S_CHECK,
        S_DIVIDE,
        S_RESULT
    } state_t;

    state_t state;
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
    logic [3:0][1:0]  rb_row_q;
    logic [3:0]       rb_half_q;
    logic [1:0]       rb_offset;
    logic             rb_half;
    logic [63:0]      rb_word;

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            rb_valid_q <= 4'd0;
        end else begin
            rb_valid_q <= {rb_valid_q[2:0], rb_en};
        end
        rb_bank_q <= {rb_bank_q[2:0], rb_bank};
        rb_row_q <= {rb_row_q[2:0], rb_offset};
        rb_half_q <= {rb_half_q[2:0], rb_half};
    end

    assign rb_word = rb_bank_q[3] ? rd_data1 : rd_data0;

    // MAGNITUDES
    logic [3:0][31:0] unit_in;
    logic [3:0][31:0] square_re;
    logic [3:0][31:0] square_im;
    logic [3:0][31:0] magnitude;

    always_comb begin
        unit_in = feed_sample;
        if (rb_valid_q[3]) begin
            unit_in[0] = rb_word[31:0];
            unit_in[1] = rb_word[63:32];
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_unit
        logic signed [15:0] re;
        logic signed [15:0] im;

        assign re = unit_in[i][15:0];
        assign im = unit_in[i][31:16];

        always_ff @(posedge gated_clk) begin
            square_re[i] <= 32'(re * re);
            square_im[i] <= 32'(im * im);
        end

        always_ff @(posedge gated_clk) begin
            magnitude[i] <= square_re[i] + square_im[i];
        end
    end

    // SEARCH PIPELINE
    // Candidates in the order c, c+1, c+64, c+65; a later one wins only when strictly larger.
    typedef struct packed {
        logic [3:0] in_area;
        logic [4:0] row;
        logic [4:0] cg;
    } tag_t;

    logic [2:1]  tag_valid;
    tag_t        tag1;
    tag_t        tag2;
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
            tag_valid <= 2'b00;
            pair_valid <= 2'b00;
            best_valid <= 1'b0;
        end else begin
            tag_valid <= {tag_valid[1], feed_valid};
            pair_valid[0] <= tag_valid[2] && (tag2.in_area[0] || tag2.in_area[1]);
            pair_valid[1] <= tag_valid[2] && (tag2.in_area[2] || tag2.in_area[3]);
            best_valid <= |pair_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        tag1 <= {in_area, feed_row, feed_cg};
        tag2 <= tag1;
    end

    // pairs
    logic [1:0] take;

    assign take[0] = tag2.in_area[1] && (!tag2.in_area[0] || magnitude[1] > magnitude[0]);
    assign take[1] = tag2.in_area[3] && (!tag2.in_area[2] || magnitude[3] > magnitude[2]);

    always_ff @(posedge gated_clk) begin
        pair_mag[0] <= take[0] ? magnitude[1] : magnitude[0];
        pair_mag[1] <= take[1] ? magnitude[3] : magnitude[2];
        pair_take <= take;
        pair_row <= tag2.row;
        pair_cg <= tag2.cg;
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

    assign pipe_busy = tag_valid[1] || tag_valid[2] || (|pair_valid) || best_valid || (|rb_valid_q);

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
    logic [2:0]  read_count;
    logic [4:0]  read_row;
    logic [5:0]  read_pair;
    logic [10:0] read_word;

    assign rb_offset = (read_count >= 3'd4) ? 2'd2 : ((read_count >= 3'd2) ? 2'd1 : 2'd0);
    assign rb_half = read_count[0];
    assign read_row = peak_row + 5'(rb_offset) - 5'd1;
    assign read_pair = 6'((rb_half ? peak_col + 7'd1 : peak_col - 7'd1) >> 1);
    assign read_word = {read_row, read_pair};
    assign rb_en = (state == S_READ);
    assign rb_bank = ^read_word;
    assign rb_addr = read_word[10:1];

    // NEIGHBOURHOOD SUMS
    // Column sums C[j] and row sums R[i], index 0 for offset -1, 1 for 0 and 2 for +1.
    logic [1:0]       sum_valid;
    logic [1:0][1:0]  sum_row_q;
    logic [1:0]       sum_half_q;
    logic [2:0][34:0] column_sum;
    logic [2:0][34:0] row_sum;
    logic             use_even;
    logic             use_odd;
    logic [1:0]       even_col;
    logic [1:0]       odd_col;
    logic [34:0]      even_mag;
    logic [34:0]      odd_mag;

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            sum_valid <= 2'b00;
        end else begin
            sum_valid <= {sum_valid[0], rb_valid_q[3]};
        end
        sum_row_q <= {sum_row_q[0], rb_row_q[3]};
        sum_half_q <= {sum_half_q[0], rb_half_q[3]};
    end

    // word A holds c-1 and, for an odd c, c itself; word B holds c+1 and, for an even c, c
    always_comb begin
        if (!sum_half_q[1]) begin
            use_even = peak_col[0];
            even_col = 2'd0;
            use_odd = 1'b1;
            odd_col = peak_col[0] ? 2'd1 : 2'd0;
        end else begin
            use_even = 1'b1;
            even_col = peak_col[0] ? 2'd2 : 2'd1;
            use_odd = !peak_col[0];
            odd_col = 2'd2;
        end
        even_mag = use_even ? 35'(magnitude[0]) : 35'd0;
        odd_mag = use_odd ? 35'(magnitude[1]) : 35'd0;
    end

    always_ff @(posedge gated_clk) begin
        if (state == S_EVAL) begin
            column_sum <= '0;
            row_sum <= '0;
        end else if (sum_valid[1]) begin
            row_sum[sum_row_q[1]] <= row_sum[sum_row_q[1]] + even_mag + odd_mag;
            for (int j = 0; j < 3; j++) begin
                if (use_even && even_col == 2'(j)) begin
                    column_sum[j] <= column_sum[j] + even_mag;
                end else if (use_odd && odd_col == 2'(j)) begin
                    column_sum[j] <= column_sum[j] + odd_mag;
                end
            end
        end
    end

    // DIVIDER
    // f = clamp(trunc(128 (right - left) / (2 centre - left - right)), -128, 128), shared by both
    // axes. A quotient of 128 or more shows as |difference| >= divisor, so seven bits remain.
    logic               axis;               // 0: x from the column sums, 1: y from the row sums
    logic [2:0]         step;
    logic [2:0][34:0]   sums;
    logic signed [36:0] difference;
    logic signed [36:0] divisor;
    logic [36:0]        remainder;
    logic [36:0]        doubled;
    logic               fits;
    logic [5:0]         quotient;
    logic [6:0]         quotient_next;
    logic               negative;
    logic signed [8:0]  offset;
    logic signed [8:0]  fx;
    logic signed [8:0]  fy;

    assign sums = axis ? row_sum : column_sum;
    assign difference = 37'(sums[2]) - 37'(sums[0]);
    assign doubled = {remainder[35:0], 1'b0};
    assign fits = (doubled >= 37'(divisor));
    assign quotient_next = {quotient, fits};

    always_comb begin
        if (divisor <= 37'sd0) begin
            offset = 9'sd0;
        end else if (remainder >= 37'(divisor)) begin
            offset = 9'sd128;
        end else begin
            offset = $signed({2'b00, quotient_next});
        end
        if (negative) begin
            offset = -offset;
        end
    end

    // STATE MACHINE
    logic       abandon;
    logic [1:0] wait_count;

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            state <= S_IDLE;
            abandon <= 1'b0;
            result_valid <= 1'b0;
            wait_count <= 2'd0;
            read_count <= 3'd0;
            axis <= 1'b0;
            step <= 3'd0;
        end else begin
            result_valid <= 1'b0;
            if (stop && state != S_IDLE) begin
                abandon <= 1'b1;
            end
            case (state)
                S_IDLE: begin
                    wait_count <= 2'd0;
                    if (refine_start) begin
                        state <= S_WAIT;
                        abandon <= 1'b0;
                    end
                end

                // the search pipeline settles four cycles after the pass
                S_WAIT: begin
                    wait_count <= wait_count + 2'd1;
                    if (wait_count == 2'd3) begin
                        state <= S_EVAL;
                    end
                end

                S_EVAL: begin
                    read_count <= 3'd0;
                    axis <= 1'b0;
                    fx <= 9'sd0;
                    fy <= 9'sd0;
                    if (edge_peak || weak_peak) begin
                        state <= S_RESULT;
                    end else begin
                        state <= S_READ;
                    end
                end

                S_READ: begin
                    read_count <= read_count + 3'd1;
                    if (read_count == 3'd5) begin
                        state <= S_COLLECT;
                    end
                end

                S_COLLECT: begin
                    if (!(|rb_valid_q) && sum_valid == 2'b00) begin
                        state <= S_SETUP;
                    end
                end

                S_SETUP: begin
                    negative <= difference[36];
                    remainder <= difference[36] ? 37'(-difference) : 37'(difference);
                    divisor <= 37'({sums[1], 1'b0}) - 37'(sums[0]) - 37'(sums[2]);
                    quotient <= 6'd0;
                    step <= 3'd0;
                    state <= S_CHECK;
                end

                S_CHECK: begin
                    if (divisor <= 37'sd0 || remainder >= 37'(divisor)) begin
                        state <= S_SETUP;
                        axis <= 1'b1;
                        if (axis) begin
                            fy <= offset;
                            state <= S_RESULT;
                        end else begin
                            fx <= offset;
                        end
                    end else begin
                        state <= S_DIVIDE;
                    end
                end

                S_DIVIDE: begin
                    quotient <= quotient_next[5:0];
                    remainder <= fits ? doubled - 37'(divisor) : doubled;
                    step <= step + 3'd1;
                    if (step == 3'd6) begin
                        state <= S_SETUP;
                        axis <= 1'b1;
                        if (axis) begin
                            fy <= offset;
                            state <= S_RESULT;
                        end else begin
                            fx <= offset;
                        end
                    end
                end

                S_RESULT: begin
                    state <= S_IDLE;
                    result_valid <= !abandon && !stop;
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // RESULT
    assign result_ok = !(edge_peak || weak_peak);
    assign result_sx = 16'($signed({dx, 8'd0}) + fx);
    assign result_sy = 16'($signed({dy, 8'd0}) + fy);
    assign result_mag = peak_mag;
    assign busy = (state != S_IDLE) || pipe_busy;

endmodule
