// Pass sequencer, address generation, block floating point and butterfly lanes of the transform engine.
module trk_fft #(
    parameter int N_BFLY = 2
) (
    input  logic                    clk,
    input  logic                    rst_n,

    // jobs
    input  logic                    band_start,
    input  logic [2:0]              band_index,
    output logic                    band_done,
    input  logic                    strip_start,
    input  logic                    stop,
    output logic                    busy,

    // window, mean pass and first row pass
    output logic                    mean_start,
    input  logic                    mean_done,
    output logic [2:0]              job_band_index,
    output logic                    window_active,
    output logic                    window_band,        // 1: the band's first pass, 0: the strip's
    output logic                    group_valid,
    output logic                    group_phase,
    output logic [4:0]              group_row,
    output logic [4:0]              group_cg,           // column pair c / 2 within the lower half
    input  logic [N_BFLY-1:0][15:0] window_a,
    input  logic [N_BFLY-1:0][15:0] window_b,

    // crossbar
    output logic [1:0]              rd_en,
    output logic [1:0]              rd_buffer,
    output logic [9:0]              rd_addr0,
    output logic [9:0]              rd_addr1,
    input  logic [63:0]             rd_data0,
    input  logic [63:0]             rd_data1,
    output logic                    pr_en,
    output logic [1:0]              pr_buffer,
    output logic                    pr_bank,
    output logic [9:0]              pr_addr,
    input  logic [63:0]             pr_data,
    output logic [1:0]              wr_en,
    output logic [1:0]              wr_buffer,
    output logic [9:0]              wr_addr0,
    output logic [9:0]              wr_addr1,
    output logic [63:0]             wr_data0,
    output logic [63:0]             wr_data1,

    // peak search
    output logic                    search_active,
    output logic                    search_clear,
    output logic                    feed_valid,
    output logic [3:0][31:0]        feed_sample,        // columns c, c+1, c+64, c+65
    output logic [4:0]              feed_row,
    output logic [4:0]              feed_cg,
    output logic                    refine_start
);

    localparam int PHASES = 2 / N_BFLY;

    localparam logic [1:0] KIND_WINDOW = 2'd0;
    localparam logic [1:0] KIND_ROW = 2'd1;
    localparam logic [1:0] KIND_COLUMN = 2'd2;
    localparam logic [1:0] KIND_PRODUCT = 2'd3;

    localparam logic [1:0] ROWS_ALL = 2'd0;
    localparam logic [1:0] ROWS_STRIP = 2'd1;
    localparam logic [1:0] ROWS_SEARCH = 2'd2;

    localparam logic [1:0] BUF_S0 = 2'd0;
    localparam logic [1:0] BUF_S1 = 2'd1;
    localparam logic [1:0] BUF_B0 = 2'd2;
    localparam logic [1:0] BUF_B1 = 2'd3;

    typedef struct packed {
        logic [1:0] kind;
        logic       inverse;
        logic [2:0] bit_index;      // paired bit within the row or column index
        logic [1:0] rows;
        logic [1:0] source;
        logic [1:0] dest;
        logic       zero_rows;      // rows outside 8..23 read as zero
        logic       peak;           // outputs go to the peak search
    } pass_t;

    typedef struct packed {
        logic        phase;
        logic        last;
        logic [10:0] word;          // word index of the lower word
    } group_t;

    // PASS TABLE
    // The band runs its window pass into B0, then six row and five column passes that end
    // in B1. The strip runs its window pass into S1, six row and five column passes that
    // end in S0, the product into S1, then five inverse column and seven inverse row
    // passes that end in S1.
    function automatic pass_t pass_info(input logic band, input logic [4:0] pass);
        pass_t info;
        info = '0;
        info.rows = band ? ROWS_ALL : ROWS_STRIP;
        if (band) begin
            info.source = pass[0] ? BUF_B1 : BUF_B0;
            info.dest = pass[0] ? BUF_B0 : BUF_B1;
        end else begin
            info.source = pass[0] ? BUF_S0 : BUF_S1;
            info.dest = pass[0] ? BUF_S1 : BUF_S0;
        end
        if (pass <= 5'd1) begin
            info.kind = KIND_WINDOW;
            info.bit_index = 3'd6;
        end else if (pass <= 5'd7) begin
            info.kind = KIND_ROW;
            info.bit_index = 3'(5'd7 - pass);
        end else if (pass <= 5'd12) begin
            info.kind = KIND_COLUMN;
            info.bit_index = 3'(5'd12 - pass);
            info.rows = ROWS_ALL;
            info.zero_rows = !band && (pass == 5'd8);
        end else if (pass == 5'd13) begin
            info.kind = KIND_PRODUCT;
            info.rows = ROWS_ALL;
            info.source = BUF_S0;
            info.dest = BUF_S1;
        end else if (pass <= 5'd18) begin
            info.kind = KIND_COLUMN;
            info.inverse = 1'b1;
            info.bit_index = 3'(pass - 5'd14);
            info.rows = ROWS_ALL;
        end else begin
            info.kind = KIND_ROW;
            info.inverse = 1'b1;
            info.bit_index = 3'(pass - 5'd19);
            info.rows = ROWS_SEARCH;
            info.peak = (pass == 5'd25);
        end
        return info;
    endfunction

    function automatic logic [1:0] shift_for(input logic [16:0] m);
        if (m > 17'd27146) begin
            return 2'd2;
        end else if (m > 17'd13573) begin
            return 2'd1;
        end else begin
            return 2'd0;
        end
    endfunction

    function automatic logic [4:0] bit_length(input logic [16:0] m);
        logic [4:0] length;
        length = 5'd0;
        for (int i = 0; i < 17; i++) begin
            if (m[i]) begin
                length = 5'(i + 1);
            end
        end
        return length;
    endfunction

    // zero inserted at bit p of a five-bit value
    function automatic logic [5:0] insert_zero6(input logic [4:0] value, input logic [2:0] p);
        logic [5:0] low;
        low = (6'd1 << p) - 6'd1;
        return (({1'b0, value} & ~low) << 1) | ({1'b0, value} & low);
    endfunction

    function automatic logic [4:0] insert_zero5(input logic [3:0] value, input logic [2:0] p);
        logic [4:0] low;
        low = (5'd1 << p) - 5'd1;
        return (({1'b0, value} & ~low) << 1) | ({1'b0, value} & low);
    endfunction

    function automatic logic [5:0] bit_reverse6(input logic [5:0] value);
        logic [5:0] result;
        for (int i = 0; i < 6; i++) begin
            result[i] = value[5 - i];
        end
        return result;
    endfunction

    // SEQUENCER STATE
    typedef enum logic [2:0] {
        S_IDLE,
        S_MEAN,
        S_RUN,
        S_DRAIN,
        S_NEXT
    } state_t;

    state_t      state;
    logic        job_band;
    logic [4:0]  pass;
    pass_t       info;
    logic [1:0]  sh;
    logic [4:0]  product_k;
    logic [16:0] pass_max;
    logic [16:0] band_max;
    logic [4:0]  outer;
    logic [5:0]  inner;
    logic        phase;
    logic        inner_last;
    logic        outer_last;
    logic        phase_last;
    logic        group_last;
    logic [4:0]  row;
    logic [10:0] word;
    logic [13:0] stage_valid;
    group_t      stage [14];
    logic        drained;
    logic [1:0]  sh_next;
    logic [4:0]  k_next;
    logic        job_end;

    assign phase_last = (PHASES == 1) || phase;
    assign inner_last = (info.kind == KIND_COLUMN || info.kind == KIND_PRODUCT) ? (inner == 6'd63) : (inner[4:0] == 5'd31);

    always_comb begin
        outer_last = (outer == 5'd31);
        if (info.kind == KIND_COLUMN) begin
            outer_last = (outer == 5'd15);
        end else if (info.kind != KIND_PRODUCT) begin
            if (info.rows == ROWS_STRIP) begin
                outer_last = (outer == 5'd15);
            end else if (info.rows == ROWS_SEARCH) begin
                outer_last = (outer == 5'd18);
            end
        end
    end

    assign group_last = phase_last && inner_last && outer_last;

    // rows of the row passes
    always_comb begin
        row = outer;
        if (info.rows == ROWS_STRIP) begin
            row = outer + 5'd8;
        end else if (info.rows == ROWS_SEARCH && outer >= 5'd10) begin
            row = outer + 5'd13;
        end
    end

    // lower word of the group
    always_comb begin
        case (info.kind)
            KIND_COLUMN: word = {insert_zero5(outer[3:0], info.bit_index), inner};
            KIND_PRODUCT: word = {outer, inner};
            default: word = {row, insert_zero6(inner[4:0], (info.bit_index == 3'd0) ? 3'd0 : info.bit_index - 3'd1)};
        endcase
    end

    assign drained = stage_valid[13] && stage[13].last;
    assign sh_next = shift_for(pass_max);
    assign k_next = (bit_length(pass_max) + bit_length(band_max) + 5'd1 > 5'd15) ? bit_length(pass_max) + bit_length(band_max) + 5'd1 - 5'd15 : 5'd0;
    assign job_end = job_band ? (pass == 5'd12) : (pass == 5'd25);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= S_IDLE;
            job_band <= 1'b0;
            pass <= 5'd0;
            info <= '0;
            sh <= 2'd0;
            product_k <= 5'd0;
            band_max <= 17'd0;
            outer <= 5'd0;
            inner <= 6'd0;
            phase <= 1'b0;
            job_band_index <= 3'd0;
        end else begin
            case (state)
                S_IDLE: begin
                    outer <= 5'd0;
                    inner <= 6'd0;
                    phase <= 1'b0;
                    sh <= 2'd0;
                    if (band_start && !stop) begin
                        state <= S_MEAN;
                        job_band <= 1'b1;
                        job_band_index <= band_index;
                        pass <= 5'd0;
                    end else if (strip_start && !stop) begin
                        state <= S_RUN;
                        job_band <= 1'b0;
                        pass <= 5'd1;
                        info <= pass_info(1'b0, 5'd1);
                    end
                end

                S_MEAN: begin
                    if (mean_done) begin
                        if (stop) begin
                            state <= S_IDLE;
                        end else begin
                            state <= S_RUN;
                            pass <= 5'd1;
                            info <= pass_info(1'b1, 5'd1);
                        end
                    end
                end

                S_RUN: begin
                    if (PHASES == 2) begin
                        phase <= !phase;
                    end
                    if (phase_last) begin
                        if (inner_last) begin
                            inner <= 6'd0;
                            outer <= outer + 5'd1;
                        end else begin
                            inner <= inner + 6'd1;
                        end
                    end
                    if (group_last) begin
                        state <= S_DRAIN;
                    end
                end

                S_DRAIN: begin
                    outer <= 5'd0;
                    inner <= 6'd0;
                    phase <= 1'b0;
                    if (drained) begin
                        state <= S_NEXT;
                    end
                end

                default: begin
                    if (job_band && pass == 5'd12) begin
                        band_max <= pass_max;
                    end
                    if (job_end || stop) begin
                        state <= S_IDLE;
                    end else begin
                        state <= S_RUN;
                        pass <= pass + 5'd1;
                        info <= pass_info(job_band, pass + 5'd1);
                        sh <= (pass == 5'd12) ? 2'd0 : sh_next;
                        if (pass == 5'd12) begin
                            product_k <= k_next;
                        end
                    end
                end
            endcase
        end
    end

    assign busy = (state != S_IDLE);
    assign mean_start = (state == S_IDLE) && band_start && !stop;
    assign band_done = (state == S_NEXT) && job_band && job_end && !stop;
    assign refine_start = (state == S_NEXT) && !job_band && job_end && !stop;
    assign search_clear = (state == S_NEXT) && !job_band && (pass == 5'd24) && !stop;
    assign search_active = info.peak && (state == S_RUN || state == S_DRAIN);

    // GROUP PIPELINE
    // Stage 0 issues the pixel reads of a window pass, stage 3 the reads of
    // every other pass, stage 7 enters the butterflies, stage 12 writes and
    // stage 13 adds the butterflies' maxima to the pass maximum. A pass ends only
    // once its last group has left stage 13, so the next pass's shift sees all of it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 14'd0;
        end else begin
            stage_valid <= {stage_valid[12:0], state == S_RUN};
        end
    end

    always_ff @(posedge clk) begin
        stage[0] <= {phase, group_last, word};
        for (int i = 1; i < 14; i++) begin
            stage[i] <= stage[i - 1];
        end
    end

    // WINDOW PASS GROUPS
    assign window_active = (info.kind == KIND_WINDOW) && (state == S_RUN || state == S_DRAIN);
    assign window_band = job_band;
    assign group_valid = stage_valid[0] && (info.kind == KIND_WINDOW);
    assign group_phase = stage[0].phase;
    assign group_row = stage[0].word[10:6];
    assign group_cg = stage[0].word[4:0];

    // READ REQUESTS
    // The strip's window pass reads eight pixels from each S0 SRAM every four groups.
    logic        pixel_read;
    logic        pass_read;
    logic [3:0]  flip3;
    logic [10:0] word3;
    logic [9:0]  pair3;
    logic        bank3;

    assign pixel_read = group_valid && !job_band && !stage[0].phase && (stage[0].word[1:0] == 2'b00);
    assign pass_read = stage_valid[3] && !stage[3].phase && (info.kind != KIND_WINDOW);
    assign flip3 = (info.kind == KIND_COLUMN) ? 4'(info.bit_index) + 4'd6 : ((info.bit_index == 3'd0) ? 4'd0 : 4'(info.bit_index) - 4'd1);
    assign word3 = stage[3].word;
    assign pair3 = word3[10:1] ^ 10'((11'd1 << flip3) >> 1);
    assign bank3 = ^word3;

    always_comb begin
        rd_en = 2'b00;
        rd_buffer = info.source;
        rd_addr0 = bank3 ? pair3 : word3[10:1];
        rd_addr1 = bank3 ? word3[10:1] : pair3;
        pr_en = 1'b0;
        pr_buffer = BUF_B1;
        pr_bank = bank3;
        pr_addr = word3[10:1];
        if (pixel_read) begin
            rd_en = 2'b11;
            rd_buffer = BUF_S0;
            rd_addr0 = {3'b000, ~stage[0].word[9], stage[0].word[8:6], stage[0].word[4:2]};
            rd_addr1 = {3'b000, ~stage[0].word[9], stage[0].word[8:6], stage[0].word[4:2]};
        end else if (pass_read) begin
            if (info.kind == KIND_PRODUCT) begin
                rd_en = bank3 ? 2'b10 : 2'b01;
                rd_addr0 = word3[10:1];
                rd_addr1 = word3[10:1];
                pr_en = 1'b1;
            end else begin
                rd_en = 2'b11;
            end
        end
    end

    // TWIDDLE EXPONENTS
    // Forward stages use bitrev6(i >> (b + 1)), inverse stages (i mod 2^b) << (6 - b),
    // for both dimensions, with i the column or row index of the lower sample.
    logic [N_BFLY-1:0][5:0] exponent;

    for (genvar j = 0; j < N_BFLY; j++) begin : g_exponent
        logic       slot;
        logic [6:0] index;
        logic [5:0] shifted;
        logic [6:0] low;
        logic [5:0] value;

        assign slot = (N_BFLY == 2) ? 1'(j) : stage[6].phase;

        always_comb begin
            if (info.kind == KIND_COLUMN) begin
                index = {2'b00, stage[6].word[10:6]};
            end else if (info.bit_index == 3'd0) begin
                index = {stage[6].word[5:1], slot, 1'b0};
            end else begin
                index = {stage[6].word[5:0], slot};
            end
            shifted = 6'(index >> (info.bit_index + 3'd1));
            low = index & ((7'd1 << info.bit_index) - 7'd1);
            if (info.inverse) begin
                value = 6'(low << (3'd6 - info.bit_index));
            end else begin
                value = bit_reverse6(shifted);
            end
        end

        always_ff @(posedge clk) begin
            exponent[j] <= value;
        end
    end

    // BUTTERFLY LANES
    logic [63:0]             lower7;
    logic [63:0]             upper7;
    logic                    bank7;
    logic                    row7;
    logic                    product_pass;
    logic [N_BFLY-1:0][15:0] lo_re;
    logic [N_BFLY-1:0][15:0] lo_im;
    logic [N_BFLY-1:0][15:0] hi_re;
    logic [N_BFLY-1:0][15:0] hi_im;
    logic [N_BFLY-1:0][16:0] lane_max;

    // bank parity one stage early, to keep it off the lanes' input path
    always_ff @(posedge clk) begin
        bank7 <= ^stage[6].word;
    end

    assign row7 = stage[7].word[9];
    assign product_pass = (info.kind == KIND_PRODUCT);

    // lower and upper word, with the zero rows of the strip's first column pass
    always_comb begin
        lower7 = bank7 ? rd_data1 : rd_data0;
        upper7 = bank7 ? rd_data0 : rd_data1;
        if (info.zero_rows && !row7) begin
            lower7 = 64'd0;
        end
        if (info.zero_rows && row7) begin
            upper7 = 64'd0;
        end
    end

    for (genvar j = 0; j < N_BFLY; j++) begin : g_lane
        logic        slot;
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] w;
        logic [15:0] rom_re;
        logic [15:0] rom_im;

        assign slot = (N_BFLY == 2) ? 1'(j) : stage[7].phase;

        trk_twiddle_rom u_rom (
            .index (exponent[j]),
            .w_re  (rom_re),
            .w_im  (rom_im)
        );

        always_comb begin
            a = slot ? lower7[63:32] : lower7[31:0];
            b = slot ? upper7[63:32] : upper7[31:0];
            w = {rom_im, rom_re};
            case (info.kind)
                KIND_WINDOW: begin
                    a = {16'd0, window_a[j]};
                    b = {16'd0, window_b[j]};
                end
                KIND_PRODUCT: begin
                    a = 32'd0;
                    b = slot ? lower7[63:32] : lower7[31:0];
                    w = slot ? pr_data[63:32] : pr_data[31:0];
                end
                default: begin
                    if (info.kind == KIND_ROW && info.bit_index == 3'd0) begin
                        a = slot ? upper7[31:0] : lower7[31:0];
                        b = slot ? upper7[63:32] : lower7[63:32];
                    end
                end
            endcase
        end

        trk_bfly u_bfly (
            .clk     (clk),
            .product (product_pass),
            .conj    (info.inverse || product_pass),
            .sh      (sh),
            .k       (product_k),
            .a_re    (a[15:0]),
            .a_im    (a[31:16]),
            .b_re    (b[15:0]),
            .b_im    (b[31:16]),
            .w_re    (w[15:0]),
            .w_im    (w[31:16]),
            .lo_re   (lo_re[j]),
            .lo_im   (lo_im[j]),
            .hi_re   (hi_re[j]),
            .hi_im   (hi_im[j]),
            .out_max (lane_max[j])
        );
    end

    // OUTPUT SLOTS
    logic [1:0][31:0] slot_lo;
    logic [1:0][31:0] slot_hi;

    if (N_BFLY == 2) begin : g_two
        assign slot_lo[0] = {lo_im[0], lo_re[0]};
        assign slot_hi[0] = {hi_im[0], hi_re[0]};
        assign slot_lo[1] = {lo_im[1], lo_re[1]};
        assign slot_hi[1] = {hi_im[1], hi_re[1]};
    end else begin : g_one
        // the first butterfly of a group waits here for the second
        logic [31:0] held_lo;
        logic [31:0] held_hi;

        always_ff @(posedge clk) begin
            if (!stage[12].phase) begin
                held_lo <= {lo_im[0], lo_re[0]};
                held_hi <= {hi_im[0], hi_re[0]};
            end
        end

        assign slot_lo[0] = held_lo;
        assign slot_hi[0] = held_hi;
        assign slot_lo[1] = {lo_im[0], lo_re[0]};
        assign slot_hi[1] = {hi_im[0], hi_re[0]};
    end

    // WRITE REQUESTS
    logic        write12;
    logic [10:0] word12;
    logic [9:0]  pair12;
    logic        bank12;
    logic [3:0]  flip12;
    logic [63:0] lower12;
    logic [63:0] upper12;

    always_ff @(posedge clk) begin
        bank12 <= ^stage[11].word;
    end

    assign write12 = stage_valid[12] && (PHASES == 1 || stage[12].phase);
    assign word12 = stage[12].word;
    assign flip12 = (info.kind == KIND_COLUMN) ? 4'(info.bit_index) + 4'd6 : ((info.bit_index == 3'd0) ? 4'd0 : 4'(info.bit_index) - 4'd1);
    assign pair12 = word12[10:1] ^ 10'((11'd1 << flip12) >> 1);

    always_comb begin
        lower12 = {slot_lo[1], slot_lo[0]};
        upper12 = {slot_hi[1], slot_hi[0]};
        if (info.kind == KIND_ROW && info.bit_index == 3'd0) begin
            lower12 = {slot_hi[0], slot_lo[0]};
            upper12 = {slot_hi[1], slot_lo[1]};
        end
    end

    always_comb begin
        wr_en = 2'b00;
        wr_buffer = info.dest;
        wr_addr0 = bank12 ? pair12 : word12[10:1];
        wr_addr1 = bank12 ? word12[10:1] : pair12;
        wr_data0 = bank12 ? upper12 : lower12;
        wr_data1 = bank12 ? lower12 : upper12;
        if (write12) begin
            if (info.kind == KIND_PRODUCT) begin
                wr_en = bank12 ? 2'b10 : 2'b01;
                wr_addr0 = word12[10:1];
                wr_addr1 = word12[10:1];
                wr_data0 = lower12;
                wr_data1 = lower12;
            end else begin
                wr_en = 2'b11;
            end
        end
    end

    // PEAK FEED
    assign feed_valid = write12 && info.peak;
    assign feed_sample = {slot_hi[1], slot_hi[0], slot_lo[1], slot_lo[0]};
    assign feed_row = word12[10:6];
    assign feed_cg = word12[4:0];

    // PASS MAXIMUM
    // The running maximum and every lane's are compared pairwise side by side, and the
    // largest is selected one-hot, which keeps one comparator on the path at any unit count.
    logic [N_BFLY:0][16:0] candidate;
    logic [N_BFLY:0]       wins;
    logic [16:0]           largest;

    assign candidate = {lane_max, pass_max};

    always_comb begin
        largest = 17'd0;
        for (int i = 0; i <= N_BFLY; i++) begin
            wins[i] = 1'b1;
            for (int j = 0; j <= N_BFLY; j++) begin
                if (j < i && candidate[j] >= candidate[i]) begin
                    wins[i] = 1'b0;
                end
                if (j > i && candidate[j] > candidate[i]) begin
                    wins[i] = 1'b0;
                end
            end
            largest = largest | (wins[i] ? candidate[i] : 17'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pass_max <= 17'd0;
        end else if (state == S_NEXT || state == S_IDLE || state == S_MEAN) begin
            pass_max <= 17'd0;
        end else if (stage_valid[13]) begin
            pass_max <= largest;
        end
    end

endmodule
