// Datapath engine: window, transform, crossbar, peak search and the twelve SRAMs.
module trk_engine #(
    parameter int N_BFLY = 2
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    // band preparation
    input  logic               band_start,
    input  logic [2:0]         band_index,
    output logic               band_done,

    // pixel beats
    input  logic               beat_valid,
    input  logic [31:0]        beat_data,
    input  logic [6:0]         beat_line,
    input  logic [4:0]         beat_index,
    input  logic               beat_to_ref,
    input  logic               strip_clear,

    // strip processing
    input  logic               strip_start,
    input  logic [31:0]        peak_min,
    output logic               result_valid,
    output logic               result_ok,
    output logic signed [15:0] result_sx,
    output logic signed [15:0] result_sy,
    output logic [31:0]        result_mag,

    // stop and idle
    input  logic               stop,
    output logic               idle,

    // memory BIST
    input  logic               bist_en,
    input  logic [11:0]        bist_select,
    input  logic               bist_write,
    input  logic               bist_read,
    input  logic [9:0]         bist_addr,
    input  logic [63:0]        bist_wdata,
    input  logic               bist_compare,
    input  logic [63:0]        bist_expect,
    input  logic               bist_clear,
    output logic [11:0]        bist_fail
);

    // WINDOW TO ENGINE
    logic                    mean_start;
    logic                    mean_done;
    logic [2:0]              job_band_index;
    logic                    window_active;
    logic                    window_band;
    logic                    group_valid;
    logic                    group_phase;
    logic [4:0]              group_row;
    logic [4:0]              group_cg;
    logic [N_BFLY-1:0][15:0] window_a;
    logic [N_BFLY-1:0][15:0] window_b;
    logic                    window_busy;

    // ENGINE TO CROSSBAR
    logic [1:0]              rd_en;
    logic [1:0]              rd_buffer;
    logic [9:0]              rd_addr0;
    logic [9:0]              rd_addr1;
    logic [63:0]             rd_data0;
    logic [63:0]             rd_data1;
    logic                    pr_en;
    logic [1:0]              pr_buffer;
    logic                    pr_bank;
    logic [9:0]              pr_addr;
    logic [63:0]             pr_data;
    logic [1:0]              wr_en;
    logic [1:0]              wr_buffer;
    logic [9:0]              wr_addr0;
    logic [9:0]              wr_addr1;
    logic [63:0]             wr_data0;
    logic [63:0]             wr_data1;
    logic                    px_en;
    logic                    px_bank;
    logic [9:0]              px_addr;
    logic [63:0]             px_data;
    logic [3:0]              ref_rd_en;
    logic [3:0]              ref_wr_en;
    logic [8:0]              ref_addr;
    logic [63:0]             ref_wr_data;
    logic                    fft_busy;
    logic                    xbar_busy;

    // PEAK SEARCH
    logic                    search_active;
    logic                    search_clear;
    logic                    feed_valid;
    logic [3:0][31:0]        feed_sample;
    logic [4:0]              feed_row;
    logic [4:0]              feed_cg;
    logic                    refine_start;
    logic                    rb_en;
    logic                    rb_bank;
    logic [9:0]              rb_addr;
    logic                    peak_busy;

    // MACRO PINS
    logic [7:0]              spec_men;
    logic [7:0]              spec_wen;
    logic [7:0]              spec_ren;
    logic [7:0][9:0]         spec_addr;
    logic [1:0][63:0]        spec_din;
    logic [7:0][63:0]        spec_dout;
    logic [3:0]              ref_men;
    logic [3:0]              ref_wen;
    logic [3:0]              ref_ren;
    logic [8:0]              ref_addr_q;
    logic [63:0]             ref_din;
    logic [3:0][63:0]        ref_dout;

    trk_window #(.N_BFLY(N_BFLY)) u_window (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_line     (beat_line),
        .beat_index    (beat_index),
        .beat_to_ref   (beat_to_ref),
        .strip_clear   (strip_clear),
        .px_en         (px_en),
        .px_bank       (px_bank),
        .px_addr       (px_addr),
        .px_data       (px_data),
        .ref_rd_en     (ref_rd_en),
        .ref_wr_en     (ref_wr_en),
        .ref_addr      (ref_addr),
        .ref_wr_data   (ref_wr_data),
        .ref_dout      (ref_dout),
        .mean_start    (mean_start),
        .band_index    (job_band_index),
        .mean_done     (mean_done),
        .window_active (window_active),
        .window_band   (window_band),
        .group_valid   (group_valid),
        .group_phase   (group_phase),
        .group_row     (group_row),
        .group_cg      (group_cg),
        .rd_data0      (rd_data0),
        .rd_data1      (rd_data1),
        .sample_a      (window_a),
        .sample_b      (window_b),
        .busy          (window_busy)
    );

    trk_fft #(.N_BFLY(N_BFLY)) u_fft (
        .clk            (clk),
        .rst_n          (rst_n),
        .band_start     (band_start),
        .band_index     (band_index),
        .band_done      (band_done),
        .strip_start    (strip_start),
        .stop           (stop),
        .busy           (fft_busy),
        .mean_start     (mean_start),
        .mean_done      (mean_done),
        .job_band_index (job_band_index),
        .window_active  (window_active),
        .window_band    (window_band),
        .group_valid    (group_valid),
        .group_phase    (group_phase),
        .group_row      (group_row),
        .group_cg       (group_cg),
        .window_a       (window_a),
        .window_b       (window_b),
        .rd_en          (rd_en),
        .rd_buffer      (rd_buffer),
        .rd_addr0       (rd_addr0),
        .rd_addr1       (rd_addr1),
        .rd_data0       (rd_data0),
        .rd_data1       (rd_data1),
        .pr_en          (pr_en),
        .pr_buffer      (pr_buffer),
        .pr_bank        (pr_bank),
        .pr_addr        (pr_addr),
        .pr_data        (pr_data),
        .wr_en          (wr_en),
        .wr_buffer      (wr_buffer),
        .wr_addr0       (wr_addr0),
        .wr_addr1       (wr_addr1),
        .wr_data0       (wr_data0),
        .wr_data1       (wr_data1),
        .search_active  (search_active),
        .search_clear   (search_clear),
        .feed_valid     (feed_valid),
        .feed_sample    (feed_sample),
        .feed_row       (feed_row),
        .feed_cg        (feed_cg),
        .refine_start   (refine_start)
    );

    trk_peak u_peak (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .search_active (search_active),
        .search_clear  (search_clear),
        .feed_valid    (feed_valid),
        .feed_sample   (feed_sample),
        .feed_row      (feed_row),
        .feed_cg       (feed_cg),
        .refine_start  (refine_start),
        .stop          (stop),
        .peak_min      (peak_min),
        .rb_en         (rb_en),
        .rb_bank       (rb_bank),
        .rb_addr       (rb_addr),
        .rd_data0      (rd_data0),
        .rd_data1      (rd_data1),
        .result_valid  (result_valid),
        .result_ok     (result_ok),
        .result_sx     (result_sx),
        .result_sy     (result_sy),
        .result_mag    (result_mag),
        .busy          (peak_busy)
    );

    trk_xbar u_xbar (
        .clk         (clk),
        .rst_n       (rst_n),
        .rd_en       (rd_en),
        .rd_buffer   (rd_buffer),
        .rd_addr0    (rd_addr0),
        .rd_addr1    (rd_addr1),
        .rd_data0    (rd_data0),
        .rd_data1    (rd_data1),
        .aux_en      (rb_en),
        .aux_buffer  (2'd1),
        .aux_bank    (rb_bank),
        .aux_addr    (rb_addr),
        .pr_en       (pr_en),
        .pr_buffer   (pr_buffer),
        .pr_bank     (pr_bank),
        .pr_addr     (pr_addr),
        .pr_data     (pr_data),
        .wr_en       (wr_en),
        .wr_buffer   (wr_buffer),
        .wr_addr0    (wr_addr0),
        .wr_addr1    (wr_addr1),
        .wr_data0    (wr_data0),
        .wr_data1    (wr_data1),
        .px_en       (px_en),
        .px_bank     (px_bank),
        .px_addr     (px_addr),
        .px_data     (px_data),
        .ref_rd_en   (ref_rd_en),
        .ref_wr_en   (ref_wr_en),
        .ref_addr    (ref_addr),
        .ref_wr_data (ref_wr_data),
        .spec_men    (spec_men),
        .spec_wen    (spec_wen),
        .spec_ren    (spec_ren),
        .spec_addr   (spec_addr),
        .spec_din    (spec_din),
        .spec_dout   (spec_dout),
        .ref_men     (ref_men),
        .ref_wen     (ref_wen),
        .ref_ren     (ref_ren),
        .ref_addr_q  (ref_addr_q),
        .ref_din     (ref_din),
        .busy        (xbar_busy)
    );

    // SPECTRUM SRAMS
    for (genvar i = 0; i < 8; i++) begin : u_spec
        trk_sram_spec u_sram (
            .clk          (clk),
            .rst_n        (rst_n),
            .men          (spec_men[i]),
            .wen          (spec_wen[i]),
            .ren          (spec_ren[i]),
            .addr         (spec_addr[i]),
            .din          (spec_din[i % 2]),
            .dout         (spec_dout[i]),
            .bist_en      (bist_en),
            .bist_men     (bist_select[i]),
            .bist_wen     (bist_write),
            .bist_ren     (bist_read),
            .bist_addr    (bist_addr),
            .bist_din     (bist_wdata),
            .bist_compare (bist_compare),
            .bist_expect  (bist_expect),
            .bist_clear   (bist_clear),
            .bist_fail    (bist_fail[i])
        );
    end

    // REFERENCE SRAMS
    for (genvar i = 0; i < 4; i++) begin : u_ref
        trk_sram_ref u_sram (
            .clk          (clk),
            .rst_n        (rst_n),
            .men          (ref_men[i]),
            .wen          (ref_wen[i]),
            .ren          (ref_ren[i]),
            .addr         (ref_addr_q),
            .din          (ref_din),
            .dout         (ref_dout[i]),
            .bist_en      (bist_en),
            .bist_men     (bist_select[8 + i]),
            .bist_wen     (bist_write),
            .bist_ren     (bist_read),
            .bist_addr    (bist_addr[8:0]),
            .bist_din     (bist_wdata),
            .bist_compare (bist_compare),
            .bist_expect  (bist_expect),
            .bist_clear   (bist_clear),
            .bist_fail    (bist_fail[8 + i])
        );
    end

    assign idle = !(fft_busy || window_busy || peak_busy || xbar_busy);

    // USE OF THE PORTS
    // Work is started only while idle, and beats arrive only between passes. Checked on
    // the falling edge, where the requests are stable.
    property start_when_idle;
        @(negedge clk) disable iff (!rst_n)
        (band_start || strip_start) |-> !fft_busy;
    endproperty

    assert property (start_when_idle);

    property beats_between_passes;
        @(negedge clk) disable iff (!rst_n)
        beat_valid |-> !fft_busy;
    endproperty

    assert property (beats_between_passes);

endmodule
