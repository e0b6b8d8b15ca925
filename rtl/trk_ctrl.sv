// Frame, strip, band, reference capture and memory BIST sequencing.
module trk_ctrl (
    input  logic        clk,
    input  logic        rst_n,

    // PIXEL FIFO HEAD
    input  logic        head_valid,
    input  logic        head_restart,
    input  logic        head_sof,
    input  logic        head_eol,
    input  logic [31:0] head_data,
    output logic        pop,
    output logic        pixel_hold,         // BIST: the pixel side accepts nothing

    // REGISTERS
    input  logic        cfg_enable,
    input  logic [15:0] cfg_gain_x,
    input  logic [15:0] cfg_gain_y,
    input  logic [15:0] cfg_gain_t,
    input  logic [31:0] cfg_peak_min,
    input  logic        capture_req,
    output logic        capture_ack,
    output logic        strip_event,
    output logic        strip_rejected,
    input  logic        strip_event_ack,
    output logic        capture_event,
    input  logic        capture_event_ack,
    output logic        ref_valid,
    output logic        capturing,
    output logic        tracking,
    output logic        mbist_active,

    // ENGINE
    output logic        band_start,
    output logic [2:0]  band_index,
    input  logic        band_done,
    output logic        beat_valid,
    output logic [31:0] beat_data,
    output logic [6:0]  beat_line,
    output logic [4:0]  beat_index,
    output logic        beat_to_ref,
    output logic        strip_clear,
    output logic        strip_start,
    output logic [31:0] peak_min,
    input  logic        result_valid,
    input  logic        result_ok,
    input  logic [15:0] result_sx,
    input  logic [15:0] result_sy,
    output logic        stop,
    input  logic        idle,

    // MOTION FIT
    output logic        fit_enable,
    output logic [15:0] fit_gain_x,
    output logic [15:0] fit_gain_y,
    output logic [15:0] fit_gain_t,
    output logic        history_clear,
    output logic        base_load,
    output logic        correction_zero,
    output logic        push,
    output logic        push_valid,
    output logic [2:0]  push_strip,
    output logic [15:0] push_sx,
    output logic [15:0] push_sy,
    input  logic        fit_busy,

    // MEMORY BIST
    input  logic        mbist_request,      // mbist_en after its synchronizer
    output logic        mbist_go,
    input  logic        mbist_busy
);

    typedef enum logic [2:0] {
        CTRL_RUN,                           // between strips
        CTRL_STRIP,                         // taking the 512 beats of a strip
        CTRL_CAPTURE,                       // taking the 4096 beats of the reference
        CTRL_BIST_STOP,                     // engine finishing its pass
        CTRL_BIST_RUN,                      // trk_mbist owns the SRAMs
        CTRL_BIST_EXIT
    } ctrl_state_t;

    ctrl_state_t state_q;

    // FRAME POSITION OF THE FIFO HEAD
    logic        synced_q;                  // line_q and beat_q give the next beat's place
    logic [6:0]  line_q;
    logic [4:0]  beat_q;

    logic        head_beat;
    logic        head_known;
    logic [6:0]  head_line;
    logic [4:0]  head_index;
    logic        head_broken;
    logic        head_strip_start;
    logic [2:0]  head_strip;

    assign head_beat        = head_valid && !head_restart;
    assign head_known       = head_sof || synced_q;
    assign head_line        = head_sof ? 7'd0 : line_q;
    assign head_index       = head_sof ? 5'd0 : beat_q;
    assign head_broken      = head_known && (head_eol != (head_index == 5'd31));
    assign head_strip_start = head_known && !head_broken && (head_line[3:0] == 4'd0) && (head_index == 5'd0);
    assign head_strip       = head_line[6:4];

    // strip whose band is wanted next, from the head or from the expected position
    logic        next_known;
    logic [6:0]  next_line;
    logic        next_at_start;
    logic [2:0]  next_strip;

    assign next_known    = head_beat ? head_known : synced_q;
    assign next_line     = head_beat ? head_line : line_q;
    assign next_at_start = (next_line[3:0] == 4'd0) && ((head_beat ? head_index : beat_q) == 5'd0);
    assign next_strip    = !next_known ? 3'd0 : next_at_start ? next_line[6:4] : next_line[6:4] + 3'd1;

    // STATE
    logic        band_busy_q;
    logic        strip_busy_q;
    logic        stop_q;
    logic [1:0]  settle_q;                  // idle is not trusted for a few cycles after a start
    logic        band_valid_q;
    logic [2:0]  band_strip_q;              // band prepared or in preparation
    logic [2:0]  strip_q;                   // strip being taken or processed
    logic [11:0] count_q;

    logic        ack_q;
    logic        capturing_q;
    logic        ref_valid_q;
    logic        hold_q;
    logic        go_q;
    logic        seen_busy_q;
    logic [1:0]  exit_count_q;

    logic        copy_q;                    // strip start seen, configuration copy next
    logic        enable_q;
    logic [15:0] gain_x_q;
    logic [15:0] gain_y_q;
    logic [15:0] gain_t_q;
    logic [31:0] peak_min_q;

    logic        band_start_q;
    logic        strip_clear_q;
    logic        strip_last_q;              // the strip's last beat goes out this cycle
    logic        strip_start_q;
    logic        beat_valid_q;
    logic [31:0] beat_data_q;
    logic [6:0]  beat_line_q;
    logic [4:0]  beat_index_q;
    logic        beat_to_ref_q;
    logic        history_clear_q;
    logic        base_load_q;
    logic        correction_zero_q;
    logic        push_q;
    logic        push_valid_q;
    logic [2:0]  push_strip_q;
    logic [15:0] push_sx_q;
    logic [15:0] push_sy_q;

    logic        report_wait_q;             // a result waits for its fit
    logic [1:0]  report_delay_q;
    logic        report_rejected_q;
    logic        strip_report;

    logic        strip_event_q;
    logic        strip_rejected_q;
    logic        strip_queued_q;
    logic        strip_queued_rejected_q;
    logic        capture_event_q;
    logic        capture_queued_q;

    // DECISIONS
    logic        engine_free;
    logic        capture_wanted;
    logic        track_live;
    logic        in_bist;

    assign engine_free    = !band_busy_q && !strip_busy_q && !stop_q && (settle_q == 2'd0) && idle;
    assign capture_wanted = (capture_req && !ack_q) || capturing_q;
    assign track_live     = cfg_enable && ref_valid_q;
    assign in_bist        = (state_q == CTRL_BIST_STOP) || (state_q == CTRL_BIST_RUN) || (state_q == CTRL_BIST_EXIT);

    logic        take_beat;                 // pop a beat and hand it to the engine
    logic        discard;                   // pop a beat and drop it
    logic        take_capture;
    logic        take_strip;
    logic        pass_strip;                // strip start without tracking
    logic        drop;                      // leave the strip or capture in progress
    logic        want_stop;
    logic        want_band;
    logic [2:0]  want_band_strip;
    logic        last_beat;

    always_comb begin
        take_beat       = 1'b0;
        discard         = 1'b0;
        take_capture    = 1'b0;
        take_strip      = 1'b0;
        pass_strip      = 1'b0;
        drop            = 1'b0;
        want_stop       = 1'b0;
        want_band       = 1'b0;
        want_band_strip = next_strip;
        last_beat       = 1'b0;

        case (state_q)
            CTRL_RUN: begin
                if (head_valid && (head_restart || !head_known || head_broken || !head_strip_start)) begin
                    discard = 1'b1;
                end else if (head_valid) begin
                    // the head is the first beat of a strip
                    if (capture_wanted && head_sof) begin
                        if (band_busy_q) begin
                            want_stop = 1'b1;
                        end else if (engine_free && !fit_busy && !report_wait_q) begin
                            take_capture = 1'b1;
                        end
                    end else if (strip_busy_q || fit_busy || report_wait_q) begin
                        // the previous strip's result and fit come first
                    end else if (!track_live) begin
                        pass_strip = 1'b1;
                        discard    = 1'b1;
                    end else if (band_valid_q && band_strip_q == head_strip && engine_free) begin
                        take_strip = 1'b1;
                    end else if (band_busy_q && band_strip_q != head_strip) begin
                        want_stop = 1'b1;
                    end else if (!band_valid_q || band_strip_q != head_strip) begin
                        want_band       = engine_free;
                        want_band_strip = head_strip;
                    end
                end

                // prepare the next band while no strip start waits
                if (!(head_beat && head_strip_start) && !(head_valid && (head_restart || head_broken)) && track_live
                    && engine_free && !(band_valid_q && band_strip_q == next_strip)
                    && !(capture_wanted && next_strip == 3'd0)) begin
                    want_band = 1'b1;
                end
            end

            CTRL_STRIP, CTRL_CAPTURE: begin
                if (head_valid) begin
                    if (head_restart || head_broken || !head_known) begin
                        discard = 1'b1;
                        drop    = 1'b1;
                    end else if (head_sof && count_q != 12'd0) begin
                        drop = 1'b1;
                    end else begin
                        take_beat = 1'b1;
                        last_beat = (state_q == CTRL_STRIP) ? (count_q == 12'd511) : (count_q == 12'd4095);
                    end
                end
            end

            default: begin
                discard = head_valid;
            end
        endcase

        if (mbist_request && !in_bist) begin
            take_capture = 1'b0;
            take_strip   = 1'b0;
            want_band    = 1'b0;
        end
    end

    assign pop = take_beat || discard;

    // SEQUENCE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state_q      <= CTRL_RUN;
            synced_q     <= 1'b0;
            line_q       <= '0;
            beat_q       <= '0;
            band_busy_q  <= 1'b0;
            strip_busy_q <= 1'b0;
            stop_q       <= 1'b0;
            settle_q     <= '0;
            band_valid_q <= 1'b0;
            band_strip_q <= '0;
            strip_q      <= '0;
            count_q      <= '0;
            ack_q        <= 1'b0;
            capturing_q  <= 1'b0;
            ref_valid_q  <= 1'b0;
            hold_q       <= 1'b0;
            go_q         <= 1'b0;
            seen_busy_q  <= 1'b0;
            exit_count_q <= '0;
            copy_q       <= 1'b0;
            enable_q     <= 1'b0;
            gain_x_q     <= 16'h0100;
            gain_y_q     <= 16'h0100;
            gain_t_q     <= 16'h0100;
            peak_min_q   <= '0;
        end else begin
            // frame position
            if (pop) begin
                if (head_restart || !head_known || head_broken) begin
                    synced_q <= 1'b0;
                end else if (head_index == 5'd31) begin
                    beat_q   <= '0;
                    line_q   <= head_line + 7'd1;
                    synced_q <= (head_line != 7'd127);
                end else begin
                    beat_q   <= head_index + 5'd1;
                    line_q   <= head_line;
                    synced_q <= 1'b1;
                end
            end

            // engine jobs
            if (settle_q != 2'd0) begin
                settle_q <= settle_q - 2'd1;
            end
            if (band_done && band_busy_q) begin
                band_busy_q  <= 1'b0;
                band_valid_q <= !stop_q;
            end
            if (result_valid && strip_busy_q) begin
                strip_busy_q <= 1'b0;
            end
            if (want_stop) begin
                stop_q <= 1'b1;
            end
            if (stop_q && idle && settle_q == 2'd0 && !in_bist) begin
                stop_q       <= 1'b0;
                band_busy_q  <= 1'b0;
                strip_busy_q <= 1'b0;
            end
            if (want_band) begin
                band_busy_q  <= 1'b1;
                band_valid_q <= 1'b0;
                band_strip_q <= want_band_strip;
                settle_q     <= 2'd3;
            end

            // configuration copy at a strip start
            // The copy is taken a cycle after the decision, from a registered strobe, because
            // the decision waits on the engine's idle and the load enable fans out to 81 flops.
            copy_q <= take_strip || pass_strip || take_capture;
            if (copy_q) begin
                enable_q   <= cfg_enable;
                gain_x_q   <= cfg_gain_x;
                gain_y_q   <= cfg_gain_y;
                gain_t_q   <= cfg_gain_t;
                peak_min_q <= cfg_peak_min;
            end

            // capture handshake
            if (!capture_req) begin
                ack_q <= 1'b0;
            end

            case (state_q)
                CTRL_RUN: begin
                    if (take_strip) begin
                        state_q <= CTRL_STRIP;
                        strip_q <= head_strip;
                        count_q <= '0;
                    end
                    if (take_capture) begin
                        state_q      <= CTRL_CAPTURE;
                        count_q      <= '0;
                        if (capture_req) begin
                            ack_q <= 1'b1;
                        end
                        capturing_q  <= 1'b1;
                        ref_valid_q  <= 1'b0;
                        band_valid_q <= 1'b0;
                    end
                end

                CTRL_STRIP: begin
                    if (drop) begin
                        state_q <= CTRL_RUN;
                    end else if (take_beat) begin
                        count_q <= count_q + 12'd1;
                        if (last_beat) begin
                            state_q      <= CTRL_RUN;
                            strip_busy_q <= 1'b1;
                            settle_q     <= 2'd3;
                        end
                    end
                end

                CTRL_CAPTURE: begin
                    // an interrupted capture starts again at the next start of frame
                    if (drop) begin
                        state_q <= CTRL_RUN;
                    end else if (take_beat) begin
                        count_q <= count_q + 12'd1;
                        if (last_beat) begin
                            state_q     <= CTRL_RUN;
                            capturing_q <= 1'b0;
                            ref_valid_q <= 1'b1;
                        end
                    end
                end

                CTRL_BIST_STOP: begin
                    // A fit in progress finishes and its strip is reported first, since
                    // the history clear on exit would abort it.
                    if (idle && settle_q == 2'd0 && !fit_busy && !report_wait_q) begin
                        state_q      <= CTRL_BIST_RUN;
                        band_busy_q  <= 1'b0;
                        strip_busy_q <= 1'b0;
                        go_q         <= 1'b1;
                        seen_busy_q  <= 1'b0;
                    end
                end

                CTRL_BIST_RUN: begin
                    if (!mbist_request) begin
                        go_q <= 1'b0;
                    end
                    if (mbist_busy) begin
                        seen_busy_q <= 1'b1;
                    end
                    if (!go_q && seen_busy_q && !mbist_busy) begin
                        state_q      <= CTRL_BIST_EXIT;
                        exit_count_q <= 2'd2;
                    end
                end

                CTRL_BIST_EXIT: begin
                    // functional SRAM access waits a cycle after A_BIST_EN falls
                    ref_valid_q  <= 1'b0;
                    band_valid_q <= 1'b0;
                    exit_count_q <= exit_count_q - 2'd1;
                    // A request that is back by now re-enters BIST with the ports still held.
                    if (exit_count_q == 2'd0) begin
                        if (mbist_request) begin
                            state_q <= CTRL_BIST_STOP;
                        end else begin
                            state_q <= CTRL_RUN;
                            stop_q  <= 1'b0;
                            hold_q  <= 1'b0;
                        end
                    end
                end

                default: begin
                    state_q <= CTRL_RUN;
                end
            endcase

            // BIST entry abandons the strip or capture in progress
            if (mbist_request && !in_bist) begin
                state_q     <= CTRL_BIST_STOP;
                stop_q      <= 1'b1;
                hold_q      <= 1'b1;
                capturing_q <= 1'b0;
                ref_valid_q <= 1'b0;
            end
        end
    end

    // PULSES TO THE ENGINE AND THE FIT
    logic strip_result;

    assign strip_result = result_valid && strip_busy_q && !in_bist;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            band_start_q      <= 1'b0;
            strip_clear_q     <= 1'b0;
            strip_last_q      <= 1'b0;
            strip_start_q     <= 1'b0;
            beat_valid_q      <= 1'b0;
            history_clear_q   <= 1'b0;
            base_load_q       <= 1'b0;
            correction_zero_q <= 1'b0;
            push_q            <= 1'b0;
        end else begin
            band_start_q      <= want_band;
            strip_clear_q     <= take_strip;
            strip_last_q      <= (state_q == CTRL_STRIP) && take_beat && last_beat;
            strip_start_q     <= strip_last_q;
            beat_valid_q      <= take_beat;
            push_q            <= strip_result;
            base_load_q       <= (state_q == CTRL_CAPTURE) && take_beat && last_beat;
            correction_zero_q <= copy_q && cfg_enable && !enable_q;
            // The history clears on the exit's last edge, with MBIST_ACTIVE, so STATUS never shows
            // it valid outside BIST.
            history_clear_q   <= (copy_q && (cfg_enable != enable_q))
                                 || ((state_q == CTRL_CAPTURE) && take_beat && last_beat)
                                 || ((state_q == CTRL_BIST_EXIT) && exit_count_q == 2'd1);
        end
    end

    always_ff @(posedge clk) begin
        if (take_beat) begin
            beat_data_q   <= head_data;
            beat_line_q   <= head_line;
            beat_index_q  <= head_index;
            beat_to_ref_q <= (state_q == CTRL_CAPTURE);
        end
        if (strip_result) begin
            push_valid_q <= result_ok;
            push_strip_q <= strip_q;
            push_sx_q    <= result_sx;
            push_sy_q    <= result_sy;
        end
    end

    // EVENTS TO TRK_REGS
    // Each event is a level held until trk_regs acknowledges it. A second event
    // waits in a one-deep queue until the acknowledge has fallen.
    logic capture_done;

    assign capture_done = (state_q == CTRL_CAPTURE) && take_beat && last_beat;

    // A strip is reported once its correction is in force, so software that reads the
    // correction on the event sees this strip's. The fit starts two cycles after the result.

    assign strip_report = report_wait_q && (report_delay_q == 2'd0) && !fit_busy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            report_wait_q     <= 1'b0;
            report_delay_q    <= 2'd0;
            report_rejected_q <= 1'b0;
        end else if (strip_result) begin
            report_wait_q     <= 1'b1;
            report_delay_q    <= 2'd2;
            report_rejected_q <= !result_ok;
        end else if (strip_report) begin
            report_wait_q <= 1'b0;
        end else if (report_delay_q != 2'd0) begin
            report_delay_q <= report_delay_q - 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            strip_event_q           <= 1'b0;
            strip_rejected_q        <= 1'b0;
            strip_queued_q          <= 1'b0;
            strip_queued_rejected_q <= 1'b0;
            capture_event_q         <= 1'b0;
            capture_queued_q        <= 1'b0;
        end else begin
            if (strip_event_q && strip_event_ack) begin
                strip_event_q <= 1'b0;
            end else if (!strip_event_q && !strip_event_ack && strip_queued_q) begin
                strip_event_q    <= 1'b1;
                strip_rejected_q <= strip_queued_rejected_q;
                strip_queued_q   <= 1'b0;
            end
            if (strip_report) begin
                if (!strip_event_q && !strip_event_ack && !strip_queued_q) begin
                    strip_event_q    <= 1'b1;
                    strip_rejected_q <= report_rejected_q;
                end else begin
                    strip_queued_q          <= 1'b1;
                    strip_queued_rejected_q <= report_rejected_q;
                end
            end

            if (capture_event_q && capture_event_ack) begin
                capture_event_q <= 1'b0;
            end else if (!capture_event_q && !capture_event_ack && capture_queued_q) begin
                capture_event_q  <= 1'b1;
                capture_queued_q <= 1'b0;
            end
            if (capture_done) begin
                if (!capture_event_q && !capture_event_ack && !capture_queued_q) begin
                    capture_event_q <= 1'b1;
                end else begin
                    capture_queued_q <= 1'b1;
                end
            end
        end
    end

    // OUTPUTS
    assign pixel_hold      = hold_q;
    assign capture_ack     = ack_q;
    assign strip_event     = strip_event_q;
    assign strip_rejected  = strip_rejected_q;
    assign capture_event   = capture_event_q;
    assign ref_valid       = ref_valid_q;
    assign capturing       = capturing_q;
    assign tracking        = enable_q && ref_valid_q;
    assign mbist_active    = in_bist;

    assign band_start      = band_start_q;
    assign band_index      = band_strip_q;
    assign beat_valid      = beat_valid_q;
    assign beat_data       = beat_data_q;
    assign beat_line       = beat_line_q;
    assign beat_index      = beat_index_q;
    assign beat_to_ref     = beat_to_ref_q;
    assign strip_clear     = strip_clear_q;
    assign strip_start     = strip_start_q;
    assign peak_min        = peak_min_q;
    assign stop            = stop_q;

    assign fit_enable      = enable_q;
    assign fit_gain_x      = gain_x_q;
    assign fit_gain_y      = gain_y_q;
    assign fit_gain_t      = gain_t_q;
    assign history_clear   = history_clear_q;
    assign base_load       = base_load_q;
    assign correction_zero = correction_zero_q;
    assign push            = push_q;
    assign push_valid      = push_valid_q;
    assign push_strip      = push_strip_q;
    assign push_sx         = push_sx_q;
    assign push_sy         = push_sy_q;

    assign mbist_go        = go_q;

endmodule
