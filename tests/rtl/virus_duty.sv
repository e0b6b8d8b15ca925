`timescale 1ns/1ps

module virus_duty;

    // WINDOW
    // The bench's own virus window: from the send of the random lines (second pixel job) to the end
    // of the third strip check.
    bit      counting;
    bit      window_done;
    realtime from_time;
    realtime to_time;

    initial begin
        counting = 1'b0;
        window_done = 1'b0;
        wait (gingham_trk_tb.jobs_queued == 2);
        from_time = $realtime;
        counting = 1'b1;
        wait (gingham_trk_tb.checks_completed == 4);
        to_time = $realtime;
        counting = 1'b0;
        window_done = 1'b1;
    end

    // SRAM PINS
    // Read on the falling edge, where the crossbar's registered enables are stable.
    logic [11:0] men;
    logic [11:0] wen;
    logic [11:0] ren;

    for (genvar i = 0; i < 8; i++) begin : g_spec
        assign men[i] = gingham_trk_tb.dut.u_engine.u_spec[i].u_sram.men;
        assign wen[i] = gingham_trk_tb.dut.u_engine.u_spec[i].u_sram.wen;
        assign ren[i] = gingham_trk_tb.dut.u_engine.u_spec[i].u_sram.ren;
    end

    for (genvar i = 0; i < 4; i++) begin : g_ref
        assign men[8 + i] = gingham_trk_tb.dut.u_engine.u_ref[i].u_sram.men;
        assign wen[8 + i] = gingham_trk_tb.dut.u_engine.u_ref[i].u_sram.wen;
        assign ren[8 + i] = gingham_trk_tb.dut.u_engine.u_ref[i].u_sram.ren;
    end

    // ENGINE
    // A butterfly issues when a group's half enters the butterfly pipeline (stage 7 of the
    // sequencer), and a magnitude unit loads on a search feed or a refinement read-back.
    logic       issue;
    logic [1:0] kind;
    logic [2:0] fft_state;
    logic       feed;
    logic       read_back;
    logic       beat;
    logic [2:0] ctrl_state;
    logic       peak_busy;
    logic       fit_busy;
    logic       report_wait;

    assign issue = gingham_trk_tb.dut.u_engine.u_fft.stage_valid[7];
    assign kind = gingham_trk_tb.dut.u_engine.u_fft.info.kind;
    assign fft_state = gingham_trk_tb.dut.u_engine.u_fft.state;
    assign feed = gingham_trk_tb.dut.u_engine.u_peak.feed_valid;
    assign read_back = gingham_trk_tb.dut.u_engine.u_peak.rb_valid_q[3];
    assign beat = gingham_trk_tb.dut.u_engine.beat_valid;
    assign ctrl_state = gingham_trk_tb.dut.u_ctrl.state_q;
    assign peak_busy = gingham_trk_tb.dut.u_engine.u_peak.busy;
    assign fit_busy = gingham_trk_tb.dut.u_ctrl.fit_busy;
    assign report_wait = gingham_trk_tb.dut.u_ctrl.report_wait_q;

    // COUNTS
    longint cycles;
    longint men_count [12];
    longint wen_count [12];
    longint ren_count [12];
    longint read_count [12];
    longint write_count [12];
    longint issue_count [4];                // by pass kind: window, row, column, product
    longint state_count [8];
    longint feed_count;
    longint read_back_count;
    longint beat_count;
    longint input_idle;                     // sequencer idle while a strip's beats come in
    longint refine_idle;                    // the peak's refinement, which holds the engine
    longint fit_idle;                       // the motion fit and the strip's report
    longint other_idle;

    initial begin
        cycles = 0;
        feed_count = 0;
        read_back_count = 0;
        beat_count = 0;
        for (int i = 0; i < 12; i++) begin
            men_count[i] = 0;
            wen_count[i] = 0;
            ren_count[i] = 0;
            read_count[i] = 0;
            write_count[i] = 0;
        end
        for (int i = 0; i < 4; i++)
            issue_count[i] = 0;
        for (int i = 0; i < 8; i++)
            state_count[i] = 0;
        input_idle = 0;
        refine_idle = 0;
        fit_idle = 0;
        other_idle = 0;
    end

    always @(negedge gingham_trk_tb.clk_core) begin
        if (counting) begin
            cycles++;
            for (int i = 0; i < 12; i++) begin
                men_count[i] += longint'(men[i] === 1'b1);
                wen_count[i] += longint'(wen[i] === 1'b1);
                ren_count[i] += longint'(ren[i] === 1'b1);
                read_count[i] += longint'(men[i] === 1'b1 && ren[i] === 1'b1);
                write_count[i] += longint'(men[i] === 1'b1 && wen[i] === 1'b1);
            end
            if (issue === 1'b1)
                issue_count[kind]++;
            state_count[fft_state]++;
            feed_count += longint'(feed === 1'b1);
            read_back_count += longint'(read_back === 1'b1);
            beat_count += longint'(beat === 1'b1);
            if (fft_state == 3'd0) begin
                if (ctrl_state == 3'd1)
                    input_idle++;
                else if (peak_busy === 1'b1)
                    refine_idle++;
                else if (fit_busy === 1'b1 || report_wait === 1'b1)
                    fit_idle++;
                else
                    other_idle++;
            end
        end
    end

    // REPORT
    // One line a unit, read by scripts/virus_duty.py.
    initial begin
        string name;
        wait (window_done);
        $display("DUTY window from_ns %0d to_ns %0d cycles %0d", longint'(from_time), longint'(to_time), cycles);
        for (int i = 0; i < 12; i++) begin
            name = i < 8 ? $sformatf("spec%0d", i) : $sformatf("ref%0d", i - 8);
            $display("DUTY sram %s men %0d wen %0d ren %0d read %0d write %0d", name, men_count[i], wen_count[i],
                     ren_count[i], read_count[i], write_count[i]);
        end
        $display("DUTY butterfly window %0d row %0d column %0d product %0d", issue_count[0], issue_count[1],
                 issue_count[2], issue_count[3]);
        $display("DUTY magnitude feed %0d read_back %0d", feed_count, read_back_count);
        $display("DUTY sequencer idle %0d mean %0d run %0d drain %0d next %0d", state_count[0], state_count[1],
                 state_count[2], state_count[3], state_count[4]);
        $display("DUTY beats %0d", beat_count);
        $display("DUTY idle input %0d refine %0d fit %0d other %0d", input_idle, refine_idle, fit_idle, other_idle);
    end

endmodule

bind gingham_trk_tb virus_duty u_virus_duty();
