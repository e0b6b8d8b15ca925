// Retinal-tracking correlator: pixel input, transform engine, motion fit and registers.
module gingham_trk #(
    parameter int N_BFLY = 2
) (
    // CORE CLOCK AND RESET
    input  logic        clk_core,
    input  logic        rst_core_n,

    // PIXEL STREAM
    input  logic        pix_clk,
    input  logic        pix_rst_n,
    input  logic [31:0] pix_tdata,
    input  logic        pix_tvalid,
    output logic        pix_tready,
    input  logic        pix_tlast,
    input  logic        pix_tuser,

    // GALVO OFFSETS
    input  logic        plan_in_valid,
    output logic        plan_in_ready,
    input  logic [47:0] plan_in_data,
    output logic        plan_out_valid,
    input  logic        plan_out_ready,
    output logic [47:0] plan_out_data,

    // REGISTER PORT
    input  logic        axil_clk,
    input  logic        axil_rst_n,
    input  logic        axil_awvalid,
    output logic        axil_awready,
    input  logic [11:0] axil_awaddr,
    input  logic        axil_wvalid,
    output logic        axil_wready,
    input  logic [31:0] axil_wdata,
    input  logic [3:0]  axil_wstrb,
    output logic        axil_bvalid,
    input  logic        axil_bready,
    output logic [1:0]  axil_bresp,
    input  logic        axil_arvalid,
    output logic        axil_arready,
    input  logic [11:0] axil_araddr,
    output logic        axil_rvalid,
    input  logic        axil_rready,
    output logic [31:0] axil_rdata,
    output logic [1:0]  axil_rresp,
    output logic        irq,

    // TEST
    input  logic        test_mode,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,            // chains are stitched after placement
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out,
    input  logic        mbist_en,
    output logic        mbist_done,
    output logic        mbist_fail
);

    // RESETS
    logic core_rst_n;
    logic axil_reset_n;
    logic pix_reset_n;

    trk_reset_sync #(.ASYNC_ASSERT(1'b0)) u_rst_core (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    trk_reset_sync #(.ASYNC_ASSERT(1'b0)) u_rst_axil (
        .clk       (axil_clk),
        .rst_in_n  (axil_rst_n),
        .test_mode (test_mode),
        .rst_out_n (axil_reset_n)
    );

    trk_reset_sync #(.ASYNC_ASSERT(1'b1)) u_rst_pix (
        .clk       (pix_clk),
        .rst_in_n  (pix_rst_n),
        .test_mode (test_mode),
        .rst_out_n (pix_reset_n)
    );

    // BIST REQUEST
    logic mbist_request;

    trk_sync #(.WIDTH(1)) u_mbist_sync (
        .clk      (clk_core),
        .async_in (mbist_en),
        .sync_out (mbist_request)
    );

    // PIXEL INPUT
    logic        head_valid;
    logic        head_restart;
    logic        head_sof;
    logic        head_eol;
    logic [31:0] head_data;
    logic        pop;
    logic        pixel_hold;

    trk_pix_if u_pix_if (
        .pix_clk      (pix_clk),
        .pix_rst_n    (pix_reset_n),
        .pix_tdata    (pix_tdata),
        .pix_tvalid   (pix_tvalid),
        .pix_tready   (pix_tready),
        .pix_tlast    (pix_tlast),
        .pix_tuser    (pix_tuser),
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .hold         (pixel_hold),
        .head_valid   (head_valid),
        .head_restart (head_restart),
        .head_sof     (head_sof),
        .head_eol     (head_eol),
        .head_data    (head_data),
        .pop          (pop)
    );

    // CONTROL
    logic        cfg_enable;
    logic [15:0] cfg_gain_x;
    logic [15:0] cfg_gain_y;
    logic [15:0] cfg_gain_t;
    logic [31:0] cfg_peak_min;
    logic        capture_req;
    logic        capture_ack;
    logic        strip_event;
    logic        strip_rejected;
    logic        strip_event_ack;
    logic        capture_event;
    logic        capture_event_ack;
    logic        ref_valid;
    logic        capturing;
    logic        tracking;
    logic        mbist_active;

    logic        band_start;
    logic [2:0]  band_index;
    logic        band_done;
    logic        beat_valid;
    logic [31:0] beat_data;
    logic [6:0]  beat_line;
    logic [4:0]  beat_index;
    logic        beat_to_ref;
    logic        strip_clear;
    logic        strip_start;
    logic [31:0] peak_min;
    logic        result_valid;
    logic        result_ok;
    logic [15:0] result_sx;
    logic [15:0] result_sy;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] result_mag;                // no register shows it
    /* verilator lint_on UNUSEDSIGNAL */
    logic        stop;
    logic        idle;

    logic        fit_enable;
    logic [15:0] fit_gain_x;
    logic [15:0] fit_gain_y;
    logic [15:0] fit_gain_t;
    logic        history_clear;
    logic        base_load;
    logic        correction_zero;
    logic        push;
    logic        push_valid;
    logic [2:0]  push_strip;
    logic [15:0] push_sx;
    logic [15:0] push_sy;
    logic        fit_busy;

    logic        mbist_go;
    logic        mbist_busy;

    trk_ctrl u_ctrl (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .head_valid        (head_valid),
        .head_restart      (head_restart),
        .head_sof          (head_sof),
        .head_eol          (head_eol),
        .head_data         (head_data),
        .pop               (pop),
        .pixel_hold        (pixel_hold),
        .cfg_enable        (cfg_enable),
        .cfg_gain_x        (cfg_gain_x),
        .cfg_gain_y        (cfg_gain_y),
        .cfg_gain_t        (cfg_gain_t),
        .cfg_peak_min      (cfg_peak_min),
        .capture_req       (capture_req),
        .capture_ack       (capture_ack),
        .strip_event       (strip_event),
        .strip_rejected    (strip_rejected),
        .strip_event_ack   (strip_event_ack),
        .capture_event     (capture_event),
        .capture_event_ack (capture_event_ack),
        .ref_valid         (ref_valid),
        .capturing         (capturing),
        .tracking          (tracking),
        .mbist_active      (mbist_active),
        .band_start        (band_start),
        .band_index        (band_index),
        .band_done         (band_done),
        .beat_valid        (beat_valid),
        .beat_data         (beat_data),
        .beat_line         (beat_line),
        .beat_index        (beat_index),
        .beat_to_ref       (beat_to_ref),
        .strip_clear       (strip_clear),
        .strip_start       (strip_start),
        .peak_min          (peak_min),
        .result_valid      (result_valid),
        .result_ok         (result_ok),
        .result_sx         (result_sx),
        .result_sy         (result_sy),
        .stop              (stop),
        .idle              (idle),
        .fit_enable        (fit_enable),
        .fit_gain_x        (fit_gain_x),
        .fit_gain_y        (fit_gain_y),
        .fit_gain_t        (fit_gain_t),
        .history_clear     (history_clear),
        .base_load         (base_load),
        .correction_zero   (correction_zero),
        .push              (push),
        .push_valid        (push_valid),
        .push_strip        (push_strip),
        .push_sx           (push_sx),
        .push_sy           (push_sy),
        .fit_busy          (fit_busy),
        .mbist_request     (mbist_request),
        .mbist_go          (mbist_go),
        .mbist_busy        (mbist_busy)
    );

    // DATAPATH
    logic        bist_en;
    logic [11:0] bist_select;
    logic        bist_write;
    logic        bist_read;
    logic [9:0]  bist_addr;
    logic [63:0] bist_wdata;
    logic        bist_compare;
    logic [63:0] bist_expect;
    logic        bist_clear;
    logic [11:0] bist_fail;

    trk_engine #(.N_BFLY(N_BFLY)) u_engine (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .band_start   (band_start),
        .band_index   (band_index),
        .band_done    (band_done),
        .beat_valid   (beat_valid),
        .beat_data    (beat_data),
        .beat_line    (beat_line),
        .beat_index   (beat_index),
        .beat_to_ref  (beat_to_ref),
        .strip_clear  (strip_clear),
        .strip_start  (strip_start),
        .peak_min     (peak_min),
        .result_valid (result_valid),
        .result_ok    (result_ok),
        .result_sx    (result_sx),
        .result_sy    (result_sy),
        .result_mag   (result_mag),
        .stop         (stop),
        .idle         (idle),
        .bist_en      (bist_en),
        .bist_select  (bist_select),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_addr    (bist_addr),
        .bist_wdata   (bist_wdata),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail)
    );

    // MOTION FIT
    logic [7:0]  history_valid;
    logic [15:0] last_sx;
    logic [15:0] last_sy;
    logic [2:0]  last_strip;
    logic        last_valid;
    logic [15:0] corr_x;
    logic [15:0] corr_y;
    logic [15:0] corr_t;

    trk_fit u_fit (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .enable          (fit_enable),
        .hold            (pixel_hold),
        .history_clear   (history_clear),
        .base_load       (base_load),
        .correction_zero (correction_zero),
        .gain_x          (fit_gain_x),
        .gain_y          (fit_gain_y),
        .gain_t          (fit_gain_t),
        .push            (push),
        .push_valid      (push_valid),
        .push_strip      (push_strip),
        .push_sx         (push_sx),
        .push_sy         (push_sy),
        .plan_in_valid   (plan_in_valid),
        .plan_in_ready   (plan_in_ready),
        .plan_in_data    (plan_in_data),
        .plan_out_valid  (plan_out_valid),
        .plan_out_ready  (plan_out_ready),
        .plan_out_data   (plan_out_data),
        .history_valid   (history_valid),
        .last_sx         (last_sx),
        .last_sy         (last_sy),
        .last_strip      (last_strip),
        .last_valid      (last_valid),
        .corr_x          (corr_x),
        .corr_y          (corr_y),
        .corr_t          (corr_t),
        .busy            (fit_busy)
    );

    // REGISTERS
    trk_regs #(.N_BFLY(N_BFLY)) u_regs (
        .clk               (axil_clk),
        .rst_n             (axil_reset_n),
        .axil_awvalid      (axil_awvalid),
        .axil_awready      (axil_awready),
        .axil_awaddr       (axil_awaddr),
        .axil_wvalid       (axil_wvalid),
        .axil_wready       (axil_wready),
        .axil_wdata        (axil_wdata),
        .axil_wstrb        (axil_wstrb),
        .axil_bvalid       (axil_bvalid),
        .axil_bready       (axil_bready),
        .axil_bresp        (axil_bresp),
        .axil_arvalid      (axil_arvalid),
        .axil_arready      (axil_arready),
        .axil_araddr       (axil_araddr),
        .axil_rvalid       (axil_rvalid),
        .axil_rready       (axil_rready),
        .axil_rdata        (axil_rdata),
        .axil_rresp        (axil_rresp),
        .irq               (irq),
        .cfg_enable        (cfg_enable),
        .cfg_gain_x        (cfg_gain_x),
        .cfg_gain_y        (cfg_gain_y),
        .cfg_gain_t        (cfg_gain_t),
        .cfg_peak_min      (cfg_peak_min),
        .capture_req       (capture_req),
        .capture_ack       (capture_ack),
        .strip_event       (strip_event),
        .strip_rejected    (strip_rejected),
        .strip_event_ack   (strip_event_ack),
        .capture_event     (capture_event),
        .capture_event_ack (capture_event_ack),
        .ref_valid         (ref_valid),
        .capturing         (capturing),
        .tracking          (tracking),
        .mbist_active      (mbist_active),
        .history_valid     (history_valid),
        .last_sx           (last_sx),
        .last_sy           (last_sy),
        .last_strip        (last_strip),
        .last_valid        (last_valid),
        .corr_x            (corr_x),
        .corr_y            (corr_y),
        .corr_t            (corr_t),
        .mbist_done        (mbist_done),
        .mbist_fail        (mbist_fail),
        .mbist_flags       (bist_fail)
    );

    // MEMORY BIST
    trk_mbist u_mbist (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .go           (mbist_go),
        .busy         (mbist_busy),
        .done         (mbist_done),
        .fail         (mbist_fail),
        .bist_en      (bist_en),
        .bist_select  (bist_select),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_addr    (bist_addr),
        .bist_wdata   (bist_wdata),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail)
    );

    // SCAN
    assign scan_out = '0;

endmodule
