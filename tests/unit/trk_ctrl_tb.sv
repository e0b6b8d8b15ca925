// Unit testbench of the control sequencer with models of the FIFO head, the engine and trk_regs.
module trk_ctrl_tb;

    localparam int BAND_CYCLES = 400;
    localparam int STRIP_CYCLES = 700;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = !clk;

    int passed = 0;
    int failed = 0;

    task automatic expect_equal(input string what, input int got, input int want);
        if (got == want) begin
            passed++;
        end else begin
            failed++;
            $display("%0t: %s: got %0d, expected %0d", $time, what, got, want);
        end
    endtask

    task automatic error(input string what);
        failed++;
        $display("%0t: %s", $time, what);
    endtask

    // FIFO HEAD MODEL
    // Entries are {restart, sof, eol, data}; data is {frame[7:0], line[6:0], beat[4:0], 12'h000}.
    logic [34:0] fifo [$];
    logic        head_valid;
    logic        head_restart;
    logic        head_sof;
    logic        head_eol;
    logic [31:0] head_data;
    logic        pop;

    always_comb begin
        head_valid = (fifo.size() != 0);
        {head_restart, head_sof, head_eol, head_data} = head_valid ? fifo[0] : '0;
    end

    always @(posedge clk) begin
        if (pop) begin
            if (!head_valid) begin
                error("pop of an empty FIFO");
            end else begin
                void'(fifo.pop_front());
            end
        end
    end

    function automatic logic [31:0] beat_word(input int frame, input int line, input int beat);
        return {8'(frame), 7'(line), 5'(beat), 12'h000};
    endfunction

    // a frame's beats; cut_line >= 0 ends it early at that line and beat with the given kind
    // (1: restart mark instead of the beat, 2: the beat with a wrong tlast, 0: nothing more)
    task automatic put_frame(input int frame, input int cut_line = -1, input int cut_beat = 0,
                             input int cut_kind = 0, input int first_line = 0);
        for (int line = first_line; line < 128; line++) begin
            for (int beat = 0; beat < 32; beat++) begin
                if (line == cut_line && beat == cut_beat) begin
                    if (cut_kind == 1) begin
                        fifo.push_back({1'b1, 34'd0});
                    end else if (cut_kind == 2) begin
                        fifo.push_back({1'b0, 1'b0, 1'b1, beat_word(frame, line, beat)});
                    end
                    return;
                end
                fifo.push_back({1'b0, line == 0 && beat == 0, beat == 31, beat_word(frame, line, beat)});
            end
        end
    endtask

    // REGISTER SIDE
    logic        cfg_enable = 1'b0;
    logic [15:0] cfg_gain_x = 16'h0100;
    logic [15:0] cfg_gain_y = 16'h0100;
    logic [15:0] cfg_gain_t = 16'h0100;
    logic [31:0] cfg_peak_min = '0;
    logic        capture_req = 1'b0;
    logic        capture_ack;
    logic        strip_event;
    logic        strip_rejected;
    logic        strip_event_ack = 1'b0;
    logic        capture_event;
    logic        capture_event_ack = 1'b0;
    logic        ref_valid;
    logic        capturing;
    logic        tracking;
    logic        mbist_active;

    // acknowledges follow the levels a few cycles late, as on the slower register clock
    logic [3:0]  strip_level_pipe = '0;
    logic [3:0]  capture_level_pipe = '0;
    int          strip_events = 0;
    int          rejected_events = 0;
    int          capture_events = 0;

    always @(posedge clk) begin
        strip_level_pipe   <= {strip_level_pipe[2:0], strip_event};
        capture_level_pipe <= {capture_level_pipe[2:0], capture_event};
        if (strip_level_pipe[3] && !strip_event_ack) begin
            strip_events++;
            rejected_events += int'(strip_rejected);
        end
        if (capture_level_pipe[3] && !capture_event_ack) begin
            capture_events++;
        end
        strip_event_ack   <= strip_level_pipe[3];
        capture_event_ack <= capture_level_pipe[3];
        if (capture_ack) begin
            capture_req <= 1'b0;
        end
    end

    // ENGINE MODEL
    logic        band_start;
    logic [2:0]  band_index;
    logic        band_done = 1'b0;
    logic        beat_valid;
    logic [31:0] beat_data;
    logic [6:0]  beat_line;
    logic [4:0]  beat_index;
    logic        beat_to_ref;
    logic        strip_clear;
    logic        strip_start;
    logic [31:0] peak_min;
    logic        result_valid = 1'b0;
    logic        result_ok = 1'b0;
    logic [15:0] result_sx = '0;
    logic [15:0] result_sy = '0;
    logic        stop;
    logic        idle;

    int          job = 0;                   // 0 idle, 1 band, 2 strip
    int          job_count = 0;
    int          band_prepared = -1;        // band left by the last band_done
    int          bands_started = 0;
    int          bands_stopped = 0;
    int          strip_beats = 0;
    int          strip_frame = -1;
    int          strip_first_line = -1;
    int          strip_k = -1;
    int          ref_beats = 0;
    int          ref_frame = -1;

    assign idle = (job == 0);

    always @(posedge clk) begin
        band_done    <= 1'b0;
        result_valid <= 1'b0;
        if (!rst_n) begin
            job <= 0;
        end else begin
            if (band_start) begin
                if (job != 0) begin
                    error("band_start while the engine is busy");
                end
                job           <= 1;
                job_count     <= BAND_CYCLES;
                band_prepared <= -1;
                bands_started++;
            end
            if (strip_start) begin
                if (job != 0) begin
                    error("strip_start while the engine is busy");
                end
                if (strip_beats != 512) begin
                    error($sformatf("strip_start after %0d beats", strip_beats));
                end
                if (band_prepared != strip_k) begin
                    error($sformatf("strip %0d started with band %0d", strip_k, band_prepared));
                end
                job       <= 2;
                job_count <= STRIP_CYCLES;
            end
            if (job != 0) begin
                if (stop) begin
                    // the pass in progress ends without a done
                    if (job_count % 64 == 0) begin
                        if (job == 1) begin
                            bands_stopped++;
                        end
                        job <= 0;
                    end
                    job_count <= job_count - 1;
                end else if (job_count == 0) begin
                    if (job == 1) begin
                        band_done     <= 1'b1;
                        band_prepared <= int'(band_index);
                    end else begin
                        result_valid <= 1'b1;
                        result_ok    <= (peak_min <= 32'd5000);
                        result_sx    <= 16'(256 * strip_k + strip_frame);
                        result_sy    <= 16'(-strip_k);
                    end
                    job <= 0;
                end else begin
                    job_count <= job_count - 1;
                end
            end

            // pixel beats, only while idle
            if (strip_clear) begin
                strip_beats <= 0;
            end
            if (beat_valid) begin
                if (job != 0) begin
                    error("beat while the engine is busy");
                end
                if (beat_data[23:17] != beat_line || beat_data[16:12] != beat_index) begin
                    error("beat position does not match its data");
                end
                if (beat_to_ref) begin
                    if (beat_line == 0 && beat_index == 0) begin
                        ref_beats <= 1;
                        ref_frame <= int'(beat_data[31:24]);
                    end else begin
                        if (int'(beat_data[31:24]) != ref_frame || ref_beats != 32 * beat_line + beat_index) begin
                            error("reference beat out of order");
                        end
                        ref_beats <= ref_beats + 1;
                    end
                end else begin
                    if (strip_clear || strip_beats == 0) begin
                        strip_frame      <= int'(beat_data[31:24]);
                        strip_first_line <= int'(beat_line);
                        strip_k          <= int'(beat_line[6:4]);
                        if (beat_line[3:0] != 0 || beat_index != 0) begin
                            error("strip does not begin at its first beat");
                        end
                        strip_beats <= 1;
                    end else begin
                        if (int'(beat_data[31:24]) != strip_frame
                            || 32 * (int'(beat_line) - strip_first_line) + int'(beat_index) != strip_beats) begin
                            error("strip beat out of order");
                        end
                        strip_beats <= strip_beats + 1;
                    end
                end
            end
        end
    end

    // MOTION FIT SIDE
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
    logic        fit_busy = 1'b0;

    int          pushes [$];                // strip index, +8 if rejected
    int          push_count = 0;
    int          pushed_frames [$];
    int          history_clears = 0;
    int          base_loads = 0;
    int          zeros = 0;
    logic [15:0] gain_at_push [$];

    always @(posedge clk) begin
        if (push) begin
            pushes.push_back(int'(push_strip) + (push_valid ? 0 : 8));
            push_count++;
            pushed_frames.push_back(int'(push_sx) - 256 * int'(push_strip));
            gain_at_push.push_back(fit_gain_x);
            fit_busy <= 1'b1;
            repeat (180) @(posedge clk);
            fit_busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        history_clears += int'(history_clear);
        base_loads     += int'(base_load);
        zeros          += int'(correction_zero);
    end

    // CONFIGURATION COPY
    // GAIN_T counts every cycle, so the copy shows the exact cycle it was taken in:
    // the cycle of strip_clear. The zeroing and clearing pulses come with the copied enable.
    int          copies_checked = 0;
    logic [15:0] gain_t_at_clear;
    logic        check_copy = 1'b0;

    always @(posedge clk) begin
        cfg_gain_t <= cfg_gain_t + 16'd1;
        check_copy <= strip_clear;
        if (strip_clear) begin
            gain_t_at_clear <= cfg_gain_t;
        end
        if (check_copy) begin
            copies_checked++;
            if (fit_gain_t !== gain_t_at_clear || peak_min !== cfg_peak_min) begin
                error($sformatf("configuration copy: GAIN_T %0h, expected %0h", fit_gain_t, gain_t_at_clear));
            end
        end
        if (correction_zero && !fit_enable) begin
            error("correction zeroed while the copied enable is still clear");
        end
    end

    // BIST SIDE
    logic mbist_request = 1'b0;
    logic mbist_go;
    logic mbist_busy = 1'b0;
    int   bist_runs = 0;

    always @(posedge clk) begin
        if (mbist_go && !mbist_busy) begin
            if (!idle || !stop) begin
                error("BIST handed over with the engine running");
            end
            mbist_busy <= 1'b1;
            bist_runs++;
        end
        if (!mbist_go && mbist_busy) begin
            repeat (3) @(posedge clk);
            mbist_busy <= 1'b0;
        end
    end

    logic pixel_hold;

    trk_ctrl dut (
        .clk               (clk),
        .rst_n             (rst_n),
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

    // SEQUENCING HELPERS
    task automatic settle();
        // the FIFO runs dry and the engine, the fit and the events are quiet
        int quiet;
        quiet = 0;
        while (quiet < 40) begin
            @(posedge clk);
            if (fifo.size() == 0 && idle && !fit_busy && !strip_event && !strip_event_ack
                && !capture_event && !capture_event_ack && !band_start) begin
                quiet++;
            end else begin
                quiet = 0;
            end
        end
        #1;
    endtask

    function automatic string list_of(input int values [$]);
        string text;
        text = "";
        foreach (values[i]) begin
            text = {text, $sformatf(" %0d", values[i])};
        end
        return text;
    endfunction

    task automatic expect_pushes(input string what, input int want [$]);
        if (pushes == want) begin
            passed++;
        end else begin
            failed++;
            $display("%0t: %s: pushes%s, expected%s", $time, what, list_of(pushes), list_of(want));
        end
        pushes.delete();
    endtask

    int frame = 0;
    int none [$];

    initial begin
        repeat (3) @(posedge clk);
        #1;
        expect_equal("outputs idle in reset", {pop, band_start, beat_valid, strip_start, stop, pixel_hold,
                                                capture_ack, strip_event, capture_event, mbist_go}, 0);
        rst_n = 1'b1;

        // NO REFERENCE: beats are discarded, nothing starts
        cfg_enable = 1'b1;
        put_frame(frame++);
        settle();
        expect_equal("no band without a reference", bands_started, 0);
        expect_equal("tracking without a reference", tracking, 0);

        // CAPTURE at the next start of frame
        capture_req = 1'b1;
        put_frame(frame++, 70, 0, 0, 40);           // the end of a frame first
        put_frame(frame++);
        settle();
        expect_equal("reference written", ref_beats, 4096);
        expect_equal("reference frame", ref_frame, frame - 1);
        expect_equal("reference valid", {ref_valid, capturing, tracking}, 3'b101);
        expect_equal("capture event", capture_events, 1);
        expect_equal("capture rebase", base_loads, 1);

        // TRACKING: eight strips, each after its band
        put_frame(frame++);
        settle();
        expect_pushes("full frame", '{0, 1, 2, 3, 4, 5, 6, 7});
        expect_equal("strip events", strip_events, 8);
        // band 0 after the capture, bands 1 to 7, and band 0 for the next frame
        expect_equal("bands", bands_started, 9);

        // a frame whose strips the engine rejects
        cfg_peak_min = 32'd6000;
        put_frame(frame++, 48, 0, 0);
        settle();
        expect_pushes("rejected strips", '{8, 9, 10});
        expect_equal("rejected events", rejected_events, 3);
        cfg_peak_min = 32'd0;

        // START OF FRAME IN MID-STRIP: strip 1 dropped, band 0 again, strip 0 of the new frame
        put_frame(frame++, 21, 5, 0);
        put_frame(frame++);
        settle();
        expect_pushes("start of frame in strip 1", '{0, 0, 1, 2, 3, 4, 5, 6, 7});

        // START OF FRAME WHILE THE WRONG BAND IS PREPARED: band 1 is stopped
        put_frame(frame++, 16, 0, 0);
        wait (pushes.size() == 1);
        repeat (50) @(posedge clk);
        expect_equal("band 1 in preparation", {job, int'(band_index)}, {32'd1, 32'd1});
        put_frame(frame++);
        settle();
        expect_pushes("start of frame after strip 0", '{0, 0, 1, 2, 3, 4, 5, 6, 7});
        expect_equal("band stopped", bands_stopped, 1);

        // PIXEL RESET IN MID-STRIP: the strip is dropped and the core waits for a start of frame
        put_frame(frame++, 57, 3, 1);
        put_frame(frame++, -1, 0, 0, 80);           // the rest of a frame, no start of frame
        put_frame(frame++);
        settle();
        expect_pushes("restart in strip 3", '{0, 1, 2, 0, 1, 2, 3, 4, 5, 6, 7});

        // BROKEN LINE: an early tlast in strip 5
        put_frame(frame++, 90, 12, 2);
        put_frame(frame++);
        settle();
        expect_pushes("broken line in strip 5", '{0, 1, 2, 3, 4, 0, 1, 2, 3, 4, 5, 6, 7});

        // GAINS AND PEAK_MIN are copied at each strip start
        put_frame(frame++, 48, 0, 0);
        wait (pushes.size() == 1);
        cfg_gain_x = 16'h0200;
        settle();
        expect_equal("gain of strip 0", gain_at_push[$ - 2], 16'h0100);
        expect_equal("gain of strip 2", gain_at_push[$], 16'h0200);
        pushes.delete();

        // ENABLE CLEARED: history cleared at the next strip start, beats discarded
        history_clears = 0;
        zeros          = 0;
        put_frame(frame++, 50, 0, 0);
        wait (pushes.size() == 1);
        cfg_enable = 1'b0;
        settle();
        expect_pushes("tracking stops at the next strip start", '{0});
        expect_equal("history cleared once", history_clears, 1);
        expect_equal("fit disabled", fit_enable, 0);
        put_frame(frame++);
        settle();
        expect_pushes("disabled frame", none);
        cfg_enable = 1'b1;
        put_frame(frame++, 20, 0, 0);
        settle();
        expect_pushes("enabled again", '{0});
        expect_equal("zero correction on enable", zeros, 1);

        // CAPTURE INTERRUPTED: an early start of frame restarts it, then a restart mark
        capture_req = 1'b1;
        put_frame(frame++, 60, 0, 0);
        put_frame(frame++, 100, 7, 1);
        put_frame(frame++, -1, 0, 0, 16);
        put_frame(frame++);
        settle();
        expect_equal("capture after two restarts", ref_frame, frame - 1);
        expect_equal("capture events", capture_events, 2);
        expect_pushes("no strips around a capture", none);
        put_frame(frame++);
        settle();
        expect_pushes("tracking on the new reference", '{0, 1, 2, 3, 4, 5, 6, 7});

        // BIST in mid-strip: the engine stops, trk_mbist runs, everything is invalid after
        history_clears = 0;
        put_frame(frame++);
        wait (pushes.size() == 2);
        wait (beat_valid);
        mbist_request = 1'b1;
        repeat (5) @(posedge clk);
        #1;
        expect_equal("pixel hold in BIST", pixel_hold, 1);
        expect_equal("BIST active", mbist_active, 1);
        wait (mbist_busy);
        repeat (50) @(posedge clk);
        mbist_request = 1'b0;
        settle();
        expect_equal("one BIST run", bist_runs, 1);
        expect_equal("reference invalid after BIST", {ref_valid, mbist_active, pixel_hold, stop}, 0);
        expect_equal("history cleared after BIST", history_clears, 1);
        put_frame(frame++);
        settle();
        expect_pushes("no tracking until a new capture", '{0, 1});

        // CORE RESET: a pending request stays with trk_regs and is served after it
        capture_req = 1'b1;
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #1;
        expect_equal("reset clears the reference", {ref_valid, tracking, capturing}, 0);
        rst_n = 1'b1;
        put_frame(frame++);
        put_frame(frame++);
        settle();
        expect_equal("capture after core reset", ref_frame, frame - 2);
        expect_pushes("tracking after the capture", '{0, 1, 2, 3, 4, 5, 6, 7});

        expect_equal("one strip event for each strip", strip_events, push_count);
        $display("%0d strips, %0d stopped bands", push_count, bands_stopped);
        if (copies_checked < 20) begin
            error($sformatf("only %0d configuration copies checked", copies_checked));
        end
        $display("%0d configuration copies checked", copies_checked);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #20000000;
        $error("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
