// Engine testbench: one capture, one band and one strip against the reference model.
module trk_engine_tb;

    localparam int TIMEOUT = 200000;

    logic               clk;
    logic               rst_n;
    logic               band_start;
    logic [2:0]         band_index;
    logic               band_done;
    logic               beat_valid;
    logic [31:0]        beat_data;
    logic [6:0]         beat_line;
    logic [4:0]         beat_index;
    logic               beat_to_ref;
    logic               strip_clear;
    logic               strip_start;
    logic               result_valid;
    logic               result_ok;
    logic signed [15:0] result_sx;
    logic signed [15:0] result_sy;
    logic [31:0]        result_mag;
    logic [31:0]        peak_min;
    logic               stop;
    logic               idle;
    logic               bist_en;
    logic [11:0]        bist_select;
    logic               bist_write;
    logic               bist_read;
    logic [9:0]         bist_addr;
    logic [63:0]        bist_wdata;
    logic               bist_compare;
    logic [63:0]        bist_expect;
    logic               bist_clear;
    logic [11:0]        bist_fail;

    trk_engine #(.N_BFLY(`N_BFLY)) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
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

    initial clk = 1'b0;
    always #5 clk = ~clk;

    logic [31:0] reference [4096];
    logic [31:0] frame [4096];
    logic [31:0] expected [1 + 6 * 4];
    string       folder;
    int          log_file;
    int          failed = 0;
    int          cycle = 0;
    int          round = -1;
    int          band_events = 0;
    int          result_events = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (band_done) begin
            band_events <= band_events + 1;
        end
        if (result_valid) begin
            result_events <= result_events + 1;
        end
    end

    // SRAM WRITE LOG
    always @(posedge clk) begin
        for (int j = 0; j < 8; j++) begin
            if (dut.u_xbar.spec_men[j] && dut.u_xbar.spec_wen[j] && dut.u_fft.busy) begin
                $fwrite(log_file, "%0d %0d %0d %0d %03x %016x\n", round, dut.u_fft.job_band, dut.u_fft.pass, j,
                        dut.u_xbar.spec_addr[j], dut.u_xbar.spec_din[j % 2]);
            end
        end
    end

    // PASS BOUNDARIES
    // A pass must end with all of its groups out of the pipeline and with a maximum equal to
    // the largest component that it wrote, since the next pass takes its shift from it. The
    // next pass must not read before the last write of this one.
    int   pass_largest = 0;
    int   last_write = -1;
    logic read_due = 1'b0;

    function automatic int word_largest(input logic [63:0] word);
        int largest;
        int value;
        largest = 0;
        for (int i = 0; i < 4; i++) begin
            value = int'($signed(word[16 * i +: 16]));
            if (value < 0) begin
                value = -value;
            end
            if (value > largest) begin
                largest = value;
            end
        end
        return largest;
    endfunction

    always @(posedge clk) begin
        if (dut.u_fft.wr_en[0] && word_largest(dut.u_fft.wr_data0) > pass_largest) begin
            pass_largest = word_largest(dut.u_fft.wr_data0);
        end
        if (dut.u_fft.wr_en[1] && word_largest(dut.u_fft.wr_data1) > pass_largest) begin
            pass_largest = word_largest(dut.u_fft.wr_data1);
        end
        if (dut.u_fft.wr_en != 2'b00) begin
            last_write = cycle;
        end
        if (read_due && dut.u_fft.rd_en != 2'b00) begin
            check(cycle > last_write, "first read of a pass after the last write of the previous one");
            read_due = 1'b0;
        end
        if (dut.u_fft.state == dut.u_fft.S_NEXT) begin
            check(dut.u_fft.stage_valid == '0, "pipeline empty at the end of a pass");
            check(int'(dut.u_fft.pass_max) == pass_largest, "pass maximum equal to the largest written component");
            pass_largest = 0;
            read_due = 1'b1;
        end
    end

    // inputs change just after the clock edge, so that no simulator sees them at that edge
    task automatic tick();
        @(posedge clk);
        #1;
    endtask

    task automatic start_band(input int k);
        band_index <= 3'(k);
        band_start <= 1'b1;
        tick();
        band_start <= 1'b0;
    endtask

    task automatic start_strip();
        strip_start <= 1'b1;
        tick();
        strip_start <= 1'b0;
    endtask

    task automatic send_beat(input logic [31:0] data, input int line, input int index, input logic to_ref);
        beat_valid <= 1'b1;
        beat_data <= data;
        beat_line <= 7'(line);
        beat_index <= 5'(index);
        beat_to_ref <= to_ref;
        tick();
        beat_valid <= 1'b0;
    endtask

    task automatic send_strip(input int k);
        strip_clear <= 1'b1;
        tick();
        strip_clear <= 1'b0;
        for (int line = 16 * k; line < 16 * k + 16; line++) begin
            for (int index = 0; index < 32; index++) begin
                send_beat(frame[32 * line + index], line, index, 1'b0);
            end
        end
    endtask

    task automatic wait_for(ref logic signal, input string what);
        int start;
        start = cycle;
        while (!signal) begin
            tick();
            if (cycle - start > TIMEOUT) begin
                $error("timeout waiting for %s", what);
                $finish;
            end
        end
    endtask

    task automatic check(input logic condition, input string what);
        if (!condition) begin
            failed++;
            $display("check failed: %s", what);
        end
    endtask

    // STOP IN A PASS
    // A band and a strip are each stopped in mid-pass: neither reports, and the engine goes idle.
    task automatic stop_test(input int k);
        int events;
        events = band_events;
        start_band(k);
        repeat (3000) tick();
        stop <= 1'b1;
        wait_for(idle, "idle after a stopped band");
        repeat (20) tick();
        check(band_events == events, "no band_done after stop");
        check(idle, "idle while stopped");
        stop <= 1'b0;
        tick();
        start_band(k);
        wait_for(band_done, "band_done");
        tick();
        send_strip(k);
        events = result_events;
        start_strip();
        repeat (20000) tick();
        stop <= 1'b1;
        wait_for(idle, "idle after a stopped strip");
        repeat (200) tick();
        check(result_events == events, "no result after stop");
        stop <= 1'b0;
        tick();
    endtask

    // MEMORY BIST PORT
    // One spectrum and one reference SRAM are written and read through their BIST
    // ports, and the wrappers' compare flags a wrong expected word.
    task automatic bist_access(input int unit, input logic write, input logic [9:0] addr, input logic [63:0] data);
        bist_select <= 12'd1 << unit;
        bist_write <= write;
        bist_read <= !write;
        bist_addr <= addr;
        bist_wdata <= data;
        tick();
        bist_select <= 12'd0;
        bist_write <= 1'b0;
        bist_read <= 1'b0;
    endtask

    task automatic bist_compare_word(input logic [63:0] data);
        tick();
        bist_compare <= 1'b1;
        bist_expect <= data;
        tick();
        bist_compare <= 1'b0;
    endtask

    task automatic bist_test();
        wait_for(idle, "idle before BIST");
        repeat (2) tick();
        bist_en <= 1'b1;
        repeat (2) tick();
        bist_access(5, 1'b1, 10'h123, 64'h0123_4567_89ab_cdef);
        bist_access(10, 1'b1, 10'h0a5, 64'hfedc_ba98_7654_3210);
        bist_access(5, 1'b0, 10'h123, 64'd0);
        bist_compare_word(64'h0123_4567_89ab_cdef);
        bist_access(10, 1'b0, 10'h0a5, 64'd0);
        bist_compare_word(64'hfedc_ba98_7654_3210);
        tick();
        check(bist_fail == 12'd0, "no BIST failure on good words");
        bist_access(10, 1'b0, 10'h0a5, 64'd0);
        bist_compare_word(64'hfedc_ba98_7654_3211);
        tick();
        check(bist_fail == 12'h400, "BIST failure flagged in u_ref[2] alone");
        bist_clear <= 1'b1;
        tick();
        bist_clear <= 1'b0;
        tick();
        check(bist_fail == 12'd0, "BIST flags cleared");
        repeat (2) tick();
        bist_en <= 1'b0;
        repeat (2) tick();
    endtask

    initial begin
        int rounds;
        int k;
        int start;
        if (!$value$plusargs("case=%s", folder)) begin
            folder = "build/engine/middle";
        end
        $readmemh({folder, "/reference.hex"}, reference);
        $readmemh({folder, "/frame.hex"}, frame);
        $readmemh({folder, "/expect.hex"}, expected);
        log_file = $fopen({folder, "/observed.txt"}, "w");
        rounds = int'(expected[0]);

        rst_n <= 1'b0;
        band_start <= 1'b0;
        band_index <= 3'd0;
        beat_valid <= 1'b0;
        beat_data <= 32'd0;
        beat_line <= 7'd0;
        beat_index <= 5'd0;
        beat_to_ref <= 1'b0;
        strip_clear <= 1'b0;
        strip_start <= 1'b0;
        peak_min <= 32'd0;
        stop <= 1'b0;
        bist_en <= 1'b0;
        bist_select <= 12'd0;
        bist_write <= 1'b0;
        bist_read <= 1'b0;
        bist_addr <= 10'd0;
        bist_wdata <= 64'd0;
        bist_compare <= 1'b0;
        bist_expect <= 64'd0;
        bist_clear <= 1'b0;
        repeat (5) tick();
        rst_n <= 1'b1;
        repeat (3) tick();

        // CAPTURE
        for (int line = 0; line < 128; line++) begin
            for (int index = 0; index < 32; index++) begin
                send_beat(reference[32 * line + index], line, index, 1'b1);
            end
        end
        repeat (4) tick();

        if ($test$plusargs("stop")) begin
            stop_test(int'(expected[1]));
        end

        for (int r = 0; r < rounds; r++) begin
            k = int'(expected[1 + 6 * r]);
            round = r;

            // BAND
            start = cycle;
            start_band(k);
            wait_for(band_done, "band_done");
            $display("FIGURE band_cycles %0d", cycle - start);
            tick();

            // STRIP
            send_strip(k);
            peak_min <= expected[6 + 6 * r];
            start = cycle;
            start_strip();
            wait_for(result_valid, "result_valid");
            $display("FIGURE strip_cycles %0d", cycle - start);
            $display("strip %0d: ok %0d sx %0d sy %0d mag %0d", k, result_ok, result_sx, result_sy, result_mag);
            check(result_ok == expected[2 + 6 * r][0], "result_ok");
            check(result_sx == expected[3 + 6 * r][15:0], "result_sx");
            check(result_sy == expected[4 + 6 * r][15:0], "result_sy");
            check(result_mag == expected[5 + 6 * r], "result_mag");
            repeat (4) tick();
            check(idle, "idle after the result");
        end
        round = -1;

        if ($test$plusargs("bist")) begin
            bist_test();
        end

        $fclose(log_file);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL");
        end
        $finish;
    end

endmodule
