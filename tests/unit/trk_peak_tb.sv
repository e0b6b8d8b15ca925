// Unit testbench of the peak search and its refinement against the model's results.
module trk_peak_tb;

    localparam int CASE_WORDS = 4096 + 5;
    localparam int MAX_CASES = 16;
    localparam int READ_LATENCY = 4;        // read-back request to rd_data0 or rd_data1

    logic               clk = 1'b0;
    logic               rst_n = 1'b0;
    logic               search_active = 1'b0;
    logic               search_clear = 1'b0;
    logic               feed_valid = 1'b0;
    logic [3:0][31:0]   feed_sample = '0;
    logic [4:0]         feed_row = '0;
    logic [4:0]         feed_cg = '0;
    logic               refine_start = 1'b0;
    logic               stop = 1'b0;
    logic [31:0]        peak_min = '0;
    logic               rb_en;
    logic               rb_bank;
    logic [9:0]         rb_addr;
    logic [63:0]        rd_data0;
    logic [63:0]        rd_data1;
    logic               result_valid;
    logic               result_ok;
    logic signed [15:0] result_sx;
    logic signed [15:0] result_sy;
    logic [31:0]        result_mag;
    logic               busy;

    always #5 clk = !clk;

    int passed = 0;
    int failed = 0;

    trk_peak dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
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
        .busy          (busy)
    );

    // S1 CONTENTS
    logic [31:0] vectors [1 + MAX_CASES * CASE_WORDS];
    logic [31:0] spectrum [4096];           // {im, re} at {row, col}

    // READ-BACK PORT
    // The word comes back on the port of its bank exactly READ_LATENCY cycles after the
    // request. Every other cycle, and the other port, carry noise, so a word taken a
    // cycle early or late or from the wrong port gives a wrong result.
    logic [READ_LATENCY-1:0] request_q;
    logic [READ_LATENCY-1:0] bank_q;
    logic [10:0]             word_q [READ_LATENCY];
    int                      requests;

    always @(posedge clk) begin
        logic [10:0] word;

        word = {rb_addr, rb_bank ^ (^rb_addr)};
        request_q <= {request_q[READ_LATENCY-2:0], rb_en};
        bank_q <= {bank_q[READ_LATENCY-2:0], rb_bank};
        word_q[0] <= word;
        for (int i = 1; i < READ_LATENCY; i++) begin
            word_q[i] <= word_q[i-1];
        end
        if (rb_en) begin
            requests++;
        end
    end

    always @(posedge clk) begin
        rd_data0 <= {$urandom, $urandom};
        rd_data1 <= {$urandom, $urandom};
        if (request_q[READ_LATENCY-2]) begin
            if (bank_q[READ_LATENCY-2]) begin
                rd_data1 <= {spectrum[{word_q[READ_LATENCY-2], 1'b1}], spectrum[{word_q[READ_LATENCY-2], 1'b0}]};
            end else begin
                rd_data0 <= {spectrum[{word_q[READ_LATENCY-2], 1'b1}], spectrum[{word_q[READ_LATENCY-2], 1'b0}]};
            end
        end
    end

    // CHECKS
    task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
        if (got === want) begin
            passed++;
        end else begin
            failed++;
            $display("%0t: %s: got %0d, expected %0d", $time, what, $signed(got), $signed(want));
        end
    endtask

    // LAST INVERSE ROW PASS
    // Rows 0 to 9 and 23 to 31, four candidates a cycle, with a gap now and then as
    // the butterfly units leave one. The refinement starts with the last sample.
    task automatic run_pass();
        int rows [19];

        for (int r = 0; r < 10; r++) begin
            rows[r] = r;
        end
        for (int r = 23; r < 32; r++) begin
            rows[r - 13] = r;
        end

        @(negedge clk);
        search_clear = 1'b1;
        @(negedge clk);
        search_clear = 1'b0;
        search_active = 1'b1;
        foreach (rows[k]) begin
            for (int c = 0; c < 64; c += 2) begin
                if ($urandom_range(7) == 0) begin
                    feed_valid = 1'b0;
                    @(negedge clk);
                end
                feed_valid = 1'b1;
                feed_row = 5'(rows[k]);
                feed_cg = 5'(c / 2);
                feed_sample[0] = spectrum[rows[k] * 128 + c];
                feed_sample[1] = spectrum[rows[k] * 128 + c + 1];
                feed_sample[2] = spectrum[rows[k] * 128 + c + 64];
                feed_sample[3] = spectrum[rows[k] * 128 + c + 65];
                refine_start = (k == 18) && (c == 62);
                @(negedge clk);
            end
        end
        feed_valid = 1'b0;
        feed_sample = '0;
        refine_start = 1'b0;
        search_active = 1'b0;
    endtask

    int cases;
    int base;
    int cycles;
    int longest;
    string file;
    string shift_name;

    initial begin
        if (!$value$plusargs("vectors=%s", file)) begin
            file = "build/peak/vectors.hex";
        end
        $readmemh(file, vectors);
        cases = vectors[0];
        if (cases < 1 || cases > MAX_CASES) begin
            $display("no vectors in %s", file);
            $display("BENCH FAIL");
            $finish;
        end

        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        longest = 0;

        for (int n = 0; n < cases; n++) begin
            base = 1 + n * CASE_WORDS;
            for (int a = 0; a < 4096; a++) begin
                spectrum[a] = vectors[base + a];
            end
            peak_min = vectors[base + 4096];
            requests = 0;

            fork
                run_pass();
                begin
                    // result from the start of the refinement
                    @(posedge clk iff refine_start);
                    cycles = 0;
                    while (!result_valid) begin
                        @(posedge clk);
                        cycles++;
                        if (cycles > 1000) begin
                            break;
                        end
                    end
                end
            join

            shift_name = (vectors[base + 4097] != 0) ? "" : " rejected";
            expect_equal($sformatf("case %0d result", n), 32'(result_valid), 32'd1);
            expect_equal($sformatf("case %0d ok", n), 32'(result_ok), vectors[base + 4097]);
            expect_equal($sformatf("case %0d%s sx", n, shift_name), 32'($signed(result_sx)), 32'($signed(vectors[base + 4098][15:0])));
            expect_equal($sformatf("case %0d%s sy", n, shift_name), 32'($signed(result_sy)), 32'($signed(vectors[base + 4099][15:0])));
            expect_equal($sformatf("case %0d magnitude", n), result_mag, vectors[base + 4100]);
            expect_equal($sformatf("case %0d read-back words", n), 32'(requests), vectors[base + 4097] ? 32'd6 : 32'd0);
            $display("case %0d: ok %0d sx %0d sy %0d mag %0d, result %0d cycles after the refinement start",
                     n, result_ok, result_sx, result_sy, result_mag, cycles);
            if (vectors[base + 4097] != 0 && cycles > longest) begin
                longest = cycles;
            end

            @(posedge clk);
            expect_equal($sformatf("case %0d idle", n), 32'(busy), 32'd0);
        end

        $display("FIGURE refine_cycles %0d", longest);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #20ms;
        $display("time-out");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
