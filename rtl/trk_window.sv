// Strip and band means, pixel stores and the windowed samples of the first row pass.
module trk_window #(
    parameter int N_BFLY = 2
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    // pixel beats
    input  logic                    beat_valid,
    input  logic [31:0]             beat_data,
    input  logic [6:0]              beat_line,
    input  logic [4:0]              beat_index,
    input  logic                    beat_to_ref,
    input  logic                    strip_clear,

    // strip pixel writes into S0
    output logic                    px_en,
    output logic                    px_bank,
    output logic [9:0]              px_addr,
    output logic [63:0]             px_data,

    // reference banks
    output logic [3:0]              ref_rd_en,
    output logic [3:0]              ref_wr_en,
    output logic [8:0]              ref_addr,
    output logic [63:0]             ref_wr_data,
    input  logic [3:0][63:0]        ref_dout,

    // mean pass
    input  logic                    mean_start,
    input  logic [2:0]              band_index,
    output logic                    mean_done,

    // first row pass, groups at pipeline stage 0 and samples at stage 7
    input  logic                    window_active,
    input  logic                    window_band,
    input  logic                    group_valid,
    input  logic                    group_phase,
    input  logic [4:0]              group_row,
    input  logic [4:0]              group_cg,
    input  logic [63:0]             rd_data0,
    input  logic [63:0]             rd_data1,
    output logic [N_BFLY-1:0][15:0] sample_a,           // column c + slot
    output logic [N_BFLY-1:0][15:0] sample_b,           // column c + 64 + slot

    output logic                    busy
);

    logic gated_clk;
    logic mean_busy;
    logic clock_enable;

    // CLOCK GATE
    // Opened for beats, the mean pass and the first row pass, and during reset
    // so that the synchronous resets behind it take effect.
    assign clock_enable = !rst_n || beat_valid || strip_clear || mean_start || mean_busy || mean_done || window_active;

    trk_clk_gate u_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // BEATS
    // Two beats make one eight-pixel word. The strip sum and the band sum share
    // one accumulator, because a band is prepared before its strip arrives.
    logic [31:0] half_word;
    logic        beat_write;
    logic [9:0]  beat_sum;
    logic [19:0] sum;

    assign beat_write = beat_valid && beat_index[0];
    assign beat_sum = 10'(beat_data[7:0]) + 10'(beat_data[15:8]) + 10'(beat_data[23:16]) + 10'(beat_data[31:24]);

    always_ff @(posedge gated_clk) begin
        if (beat_valid && !beat_index[0]) begin
            half_word <= beat_data;
        end
    end

    assign px_en = beat_write && !beat_to_ref;
    assign px_bank = beat_index[4];
    assign px_addr = {3'b000, beat_line[3:0], beat_index[3:1]};
    assign px_data = {beat_data, half_word};

    // MEAN PASS
    // Eight groups of four band lines, sixteen words each, one word from every bank a cycle.
    logic [2:0]        line_group;
    logic [3:0]        column_word;
    logic              mean_reading;
    logic signed [6:0] group_index;
    logic              group_inside;
    logic [2:0]        mean_tail;
    logic [2:0][3:0]   read_q;              // bank reads in flight
    logic [3:0][10:0]  bank_sum;
    logic              bank_valid;
    logic [2:0]        scale_step;
    logic              scale_add;           // 1: second cycle of a step, the addition
    logic [35:0]       scaled;
    logic              band_full;
    logic [7:0]        band_mean;

    assign group_index = 7'sd4 * $signed({4'b0000, band_index}) - 7'sd2 + $signed({4'b0000, line_group});
    assign group_inside = (group_index >= 7'sd0) && (group_index <= 7'sd31);
    assign band_full = (band_index != 3'd0) && (band_index != 3'd7);

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            mean_busy <= 1'b0;
            mean_reading <= 1'b0;
            line_group <= 3'd0;
            column_word <= 4'd0;
            mean_tail <= 3'd0;
            scale_step <= 3'd0;
            scale_add <= 1'b0;
            mean_done <= 1'b0;
        end else begin
            mean_done <= 1'b0;
            if (mean_start) begin
                mean_busy <= 1'b1;
                mean_reading <= 1'b1;
                line_group <= 3'd0;
                column_word <= 4'd0;
                mean_tail <= 3'd0;
                scale_step <= 3'd0;
                scale_add <= 1'b0;
            end else if (mean_reading) begin
                column_word <= column_word + 4'd1;
                if (column_word == 4'd15) begin
                    line_group <= line_group + 3'd1;
                    if (line_group == 3'd7) begin
                        mean_reading <= 1'b0;
                    end
                end
            end else if (mean_busy) begin
                // the last word reaches the sum four cycles after its read
                if (mean_tail != 3'd4) begin
                    mean_tail <= mean_tail + 3'd1;
                end else if (band_full || scale_step == 3'd4) begin
                    mean_busy <= 1'b0;
                    mean_done <= 1'b1;
                end else begin
                    scale_add <= !scale_add;
                    if (scale_add) begin
                        scale_step <= scale_step + 3'd1;
                    end
                end
            end
        end
    end

    function automatic logic [10:0] word_sum(input logic [63:0] word);
        logic [10:0] total;
        total = 11'd0;
        for (int p = 0; p < 8; p++) begin
            total = total + 11'(word[8 * p +: 8]);
        end
        return total;
    endfunction

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            read_q <= '0;
            bank_valid <= 1'b0;
        end else begin
            read_q <= {read_q[1:0], (mean_reading && group_inside) ? 4'b1111 : 4'b0000};
            bank_valid <= |read_q[2];
        end
    end

    always_ff @(posedge gated_clk) begin
        for (int i = 0; i < 4; i++) begin
            bank_sum[i] <= word_sum(ref_dout[i]);
        end
    end

    // sum of 4,096 pixels, or of 3,072 scaled by 87382 / 2^28 as (sum * 43691) >> 27
    always_ff @(posedge gated_clk) begin
        if (strip_clear || mean_start) begin
            sum <= 20'd0;
        end else if (beat_valid && !beat_to_ref) begin
            sum <= sum + 20'(beat_sum);
        end else if (bank_valid) begin
            sum <= sum + 20'(bank_sum[0]) + 20'(bank_sum[1]) + 20'(bank_sum[2]) + 20'(bank_sum[3]);
        end
    end

    // steps 5 x, 0x55 x, 0x5555 x and 0xAAAB x on one adder
    // Each step takes two cycles, so that the adder starts from registered operands.
    logic [35:0] scale_base;
    logic [35:0] scale_addend;
    logic [35:0] base_q;
    logic [35:0] addend_q;
    logic        scale_busy;

    always_comb begin
        scale_base = scaled;
        scale_addend = scaled << 1;
        case (scale_step)
            3'd0: begin
                scale_base = 36'(sum);
                scale_addend = 36'(sum) << 2;
            end
            3'd1: scale_addend = scaled << 4;
            3'd2: scale_addend = scaled << 8;
            default: scale_base = 36'(sum);
        endcase
    end

    assign scale_busy = mean_busy && !mean_reading && mean_tail == 3'd4 && !band_full && scale_step != 3'd4;

    always_ff @(posedge gated_clk) begin
        if (scale_busy && !scale_add) begin
            base_q <= scale_base;
            addend_q <= scale_addend;
        end
        if (scale_busy && scale_add) begin
            scaled <= base_q + addend_q;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (mean_done) begin
            band_mean <= band_full ? sum[19:12] : scaled[34:27];
        end
    end

    // REFERENCE ACCESS
    // Capture beats write the banks, the mean pass reads all four at once, and the band's
    // first row pass reads the words of columns c and c + 64 of one line in turn.
    logic        second_read;
    logic [8:0]  second_addr;
    logic [1:0]  second_bank;
    logic signed [7:0] group_line;
    logic        group_inside_frame;
    logic        first_read;

    assign group_line = $signed({1'b0, band_index, 4'b0000}) - 8'sd8 + $signed({3'b000, group_row});
    assign group_inside_frame = (group_line >= 8'sd0) && (group_line <= 8'sd127);
    assign first_read = group_valid && window_band && !group_phase && (group_cg[1:0] == 2'b00) && group_inside_frame;

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            second_read <= 1'b0;
        end else begin
            second_read <= first_read;
        end
        second_addr <= {group_line[6:2], 1'b1, group_cg[4:2]};
        second_bank <= group_line[1:0];
    end

    always_comb begin
        ref_rd_en = 4'b0000;
        ref_wr_en = 4'b0000;
        ref_addr = {group_line[6:2], 1'b0, group_cg[4:2]};
        ref_wr_data = {beat_data, half_word};
        if (beat_write && beat_to_ref) begin
            ref_wr_en[beat_line[1:0]] = 1'b1;
            ref_addr = {beat_line[6:2], beat_index[4:1]};
        end else if (mean_reading) begin
            ref_rd_en = group_inside ? 4'b1111 : 4'b0000;
            ref_addr = {group_index[4:0], column_word};
        end else if (second_read) begin
            ref_rd_en[second_bank] = 1'b1;
            ref_addr = second_addr;
        end else if (first_read) begin
            ref_rd_en[group_line[1:0]] = 1'b1;
        end
    end

    // GROUP PIPELINE
    // grp[i] holds the group that is at stage i of the engine's pipeline.
    typedef struct packed {
        logic       phase;
        logic [4:0] row;
        logic [4:0] cg;
    } group_t;

    logic [3:1] grp_valid;
    group_t     grp [1:4];

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            grp_valid <= 3'd0;
        end else begin
            grp_valid <= {grp_valid[2:1], group_valid};
        end
    end

    always_ff @(posedge gated_clk) begin
        grp[1] <= {group_phase, group_row, group_cg};
        for (int i = 2; i <= 4; i++) begin
            grp[i] <= grp[i - 1];
        end
    end

    // PIXEL WORDS
    // The words of columns c..c+7 and c+64..c+71 are complete at stage 4 and serve
    // four groups. A reference word is read one cycle ahead of its partner, so it
    // waits one cycle in ref_previous. The first of the four groups takes the words
    // as they arrive, the other three from the hold registers.
    logic [63:0] ref_word;
    logic [63:0] ref_previous;
    logic [63:0] fresh_low;
    logic [63:0] fresh_high;
    logic [63:0] hold_low;
    logic [63:0] hold_high;
    logic [63:0] word_low;
    logic [63:0] word_high;
    logic        hold_load;

    assign ref_word = ref_dout[grp[3].row[1:0]];

    // decoded a stage early, since it steers all 128 bits of both words
    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            hold_load <= 1'b0;
        end else begin
            hold_load <= grp_valid[3] && !grp[3].phase && (grp[3].cg[1:0] == 2'b00);
        end
    end

    assign fresh_low = window_band ? ref_previous : rd_data0;
    assign fresh_high = window_band ? ref_word : rd_data1;
    assign word_low = hold_load ? fresh_low : hold_low;
    assign word_high = hold_load ? fresh_high : hold_high;

    always_ff @(posedge gated_clk) begin
        ref_previous <= ref_word;
        if (hold_load) begin
            hold_low <= fresh_low;
            hold_high <= fresh_high;
        end
    end

    // WEIGHTS AND DIFFERENCES
    logic [7:0]         mean;
    logic [7:0]         vertical;
    logic [7:0]         strip_weight;
    logic signed [7:0]  stage_line;

    assign mean = window_band ? band_mean : sum[18:11];
    assign stage_line = $signed({1'b0, band_index, 4'b0000}) - 8'sd8 + $signed({3'b000, grp[4].row});

    trk_vwin_rom u_vertical (
        .index  ({~grp[4].row[3], grp[4].row[2:0]}),
        .weight (strip_weight)
    );

    always_comb begin
        if (!window_band) begin
            vertical = strip_weight;
        end else if (stage_line >= 8'sd0 && stage_line <= 8'sd127) begin
            vertical = 8'd255;
        end else begin
            vertical = 8'd0;
        end
    end

    for (genvar j = 0; j < N_BFLY; j++) begin : g_lane
        logic               slot;
        logic [2:0]         byte_index;
        logic [5:0]         column;
        logic [7:0]         weight_low;
        logic [7:0]         weight_high;
        logic signed [8:0]  diff_low;
        logic signed [8:0]  diff_high;
        logic [15:0]        scale_low;
        logic [15:0]        scale_high;
        logic signed [17:0] part_low_high;      // diff * scale[15:8]
        logic signed [17:0] part_low_low;       // diff * scale[7:0]
        logic signed [17:0] part_high_high;
        logic signed [17:0] part_high_low;
        logic signed [25:0] product_low;
        logic signed [25:0] product_high;

        assign slot = (N_BFLY == 2) ? 1'(j) : grp[4].phase;
        assign byte_index = {grp[4].cg[1:0], slot};
        assign column = {grp[4].cg, slot};

        trk_hwin_rom u_low (
            .index  (column),
            .weight (weight_low)
        );

        trk_hwin_rom u_high (
            .index  (~column),
            .weight (weight_high)
        );

        // stage 4: differences and weights
        always_ff @(posedge gated_clk) begin
            diff_low <= $signed({1'b0, word_low[8 * byte_index +: 8]}) - $signed({1'b0, mean});
            diff_high <= $signed({1'b0, word_high[8 * byte_index +: 8]}) - $signed({1'b0, mean});
            scale_low <= weight_low * vertical;
            scale_high <= weight_high * vertical;
        end

        // stage 5: partial products, split at bit 8 of the scale
        always_ff @(posedge gated_clk) begin
            part_low_high <= diff_low * $signed({1'b0, scale_low[15:8]});
            part_low_low <= diff_low * $signed({1'b0, scale_low[7:0]});
            part_high_high <= diff_high * $signed({1'b0, scale_high[15:8]});
            part_high_low <= diff_high * $signed({1'b0, scale_high[7:0]});
        end

        // stage 6: products
        always_ff @(posedge gated_clk) begin
            product_low <= (26'(part_low_high) <<< 8) + 26'(part_low_low);
            product_high <= (26'(part_high_high) <<< 8) + 26'(part_high_low);
        end

        assign sample_a[j] = 16'(product_low >>> 10);
        assign sample_b[j] = 16'(product_high >>> 10);
    end

    assign busy = mean_busy;

endmodule
