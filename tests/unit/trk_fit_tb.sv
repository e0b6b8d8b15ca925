// Unit testbench of the motion fit against the reference model's vectors, and of the planner path.
module trk_fit_tb;

    localparam int MAX_OPS = 1024;
    localparam int FIT_CYCLES_LIMIT = 300;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;

    logic        enable = 1'b0;
    logic        hold = 1'b0;
    logic        history_clear = 1'b0;
    logic        base_load = 1'b0;
    logic        correction_zero = 1'b0;
    logic [15:0] gain_x = 16'h0100;
    logic [15:0] gain_y = 16'h0100;
    logic [15:0] gain_t = 16'h0100;
    logic        push = 1'b0;
    logic        push_valid = 1'b0;
    logic [2:0]  push_strip = '0;
    logic [15:0] push_sx = '0;
    logic [15:0] push_sy = '0;

    logic        plan_in_valid = 1'b0;
    logic        plan_in_ready;
    logic [47:0] plan_in_data = '0;
    logic        plan_out_valid;
    logic        plan_out_ready = 1'b0;
    logic [47:0] plan_out_data;

    logic [7:0]  history_valid;
    logic [15:0] last_sx;
    logic [15:0] last_sy;
    logic [2:0]  last_strip;
    logic        last_valid;
    logic [15:0] corr_x;
    logic [15:0] corr_y;
    logic [15:0] corr_t;
    logic        busy;

    trk_fit dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .enable          (enable),
        .hold            (hold),
        .history_clear   (history_clear),
        .base_load       (base_load),
        .correction_zero (correction_zero),
        .gain_x          (gain_x),
        .gain_y          (gain_y),
        .gain_t          (gain_t),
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
        .busy            (busy)
    );

    always #5 clk = !clk;

    int passed = 0;
    int failed = 0;

    task automatic expect_equal(input string what, input logic [47:0] got, input logic [47:0] want);
        if (got === want) begin
            passed++;
        end else begin
            failed++;
            $display("%0t: %s: got %0h, expected %0h", $time, what, got, want);
        end
    endtask

    task automatic tick();
        @(posedge clk);
        #1;
    endtask

    function automatic logic [15:0] sat16(input int value);
        if (value > 32767) begin
            return 16'h7FFF;
        end else if (value < -32768) begin
            return 16'h8000;
        end
        return 16'(value);
    endfunction

    function automatic logic [47:0] corrected(input logic [47:0] data);
        return {sat16(int'($signed(data[47:32])) + int'($signed(corr_t))),
                sat16(int'($signed(data[31:16])) + int'($signed(corr_y))),
                sat16(int'($signed(data[15:0])) + int'($signed(corr_x)))};
    endfunction

    // one offset through the planner channels, with the planner ready
    task automatic plan_one(input logic [47:0] data, output logic [47:0] result);
        plan_in_valid = 1'b1;
        plan_in_data  = data;
        plan_out_ready = 1'b1;
        do begin
            @(posedge clk);
        end while (!plan_in_ready);
        #1;
        plan_in_valid = 1'b0;
        do begin
            @(posedge clk);
        end while (!plan_out_valid);
        result = plan_out_data;
        #1;
        plan_out_ready = 1'b0;
    endtask

    // MODEL VECTORS
    logic [31:0] ops [MAX_OPS * 8];
    logic [7:0]  valid_bits;
    int          fit_cycles;
    int          longest_fit = 0;

    int          ops_run = 0;
    bit          ops_ended = 1'b0;

    task automatic run_vectors();
        logic [47:0] result;
        for (int i = 0; i < MAX_OPS; i++) begin
            logic [31:0] w [8];
            for (int j = 0; j < 8; j++) begin
                w[j] = ops[8 * i + j];
            end
            case (w[0])
                0: begin
                    push_valid = w[1][8];
                    push_strip = w[1][2:0];
                    push_sx    = w[2][15:0];
                    push_sy    = w[2][31:16];
                    gain_x     = w[3][15:0];
                    gain_y     = w[3][31:16];
                    gain_t     = w[4][15:0];
                    push       = 1'b1;
                    tick();
                    push       = 1'b0;
                    valid_bits = {valid_bits[6:0], w[1][8]};
                    expect_equal($sformatf("op %0d history", i), {last_valid, last_strip, last_sy, last_sx, history_valid},
                                 {w[1][8], w[1][2:0], w[2], valid_bits});
                    fit_cycles = 0;
                    while (busy) begin
                        tick();
                        fit_cycles++;
                    end
                    if (fit_cycles > longest_fit) begin
                        longest_fit = fit_cycles;
                    end
                    expect_equal($sformatf("op %0d correction", i), {corr_t, corr_y, corr_x}, {w[6][15:0], w[5]});
                end
                1: begin
                    history_clear = 1'b1;
                    tick();
                    history_clear = 1'b0;
                    valid_bits = '0;
                    expect_equal("cleared history", 48'(history_valid), '0);
                end
                2: begin
                    history_clear = 1'b1;
                    base_load     = 1'b1;
                    tick();
                    history_clear = 1'b0;
                    base_load     = 1'b0;
                    valid_bits = '0;
                end
                3: begin
                    history_clear   = 1'b1;
                    correction_zero = 1'b1;
                    tick();
                    history_clear   = 1'b0;
                    correction_zero = 1'b0;
                    valid_bits = '0;
                    expect_equal("zero correction", {corr_t, corr_y, corr_x}, '0);
                end
                4: begin
                    enable = w[1][0];
                    plan_one({w[3][15:0], w[2]}, result);
                    expect_equal($sformatf("op %0d plan", i), result, {w[6][15:0], w[5]});
                end
                5: begin
                    ops_ended = 1'b1;
                    return;
                end
                default: begin
                    return;
                end
            endcase
            ops_run++;
        end
    endtask

    // PLANNER STRESS
    // Random valid and ready with a constant correction; every offset leaves once, in order.
    logic [47:0] sent_queue [$];
    int          planned = 0;
    int          plan_limit = 0;
    int          plan_checked = 0;
    bit          stress = 1'b0;

    always @(posedge clk) begin
        bit accepted;
        accepted = plan_in_valid && plan_in_ready;
        if (stress) begin
            if (accepted) begin
                sent_queue.push_back(plan_in_data);
            end
            if (plan_out_valid && plan_out_ready) begin
                if (sent_queue.size() == 0) begin
                    failed++;
                    $display("%0t: offset out with none in", $time);
                end else begin
                    logic [47:0] sent;
                    sent = sent_queue.pop_front();
                    expect_equal("offset out", plan_out_data, enable ? corrected(sent) : sent);
                    plan_checked++;
                end
            end
            #1;
            if (!plan_in_valid || accepted) begin
                plan_in_valid = (planned < plan_limit) && ($urandom_range(99) < 70);
                plan_in_data  = {16'($urandom()), 16'($urandom()), 16'($urandom())};
                if (plan_in_valid) begin
                    planned++;
                end
            end
            plan_out_ready = ($urandom_range(99) < 60);
        end
    end

    task automatic stream(input int limit);
        plan_limit = limit;
        wait (planned == limit && !plan_in_valid && sent_queue.size() == 0);
        tick();
    endtask

    initial begin
        $readmemh("tests/cases/fit_vectors.hex", ops);

        // RESET
        repeat (3) tick();
        plan_in_valid = 1'b1;
        tick();
        expect_equal("planner idle in reset", {plan_in_ready, plan_out_valid}, '0);
        plan_in_valid = 1'b0;
        rst_n = 1'b1;
        #1;
        expect_equal("plan_in_ready in the first cycle after reset", 48'(plan_in_ready), 48'd1);
        expect_equal("correction after reset", {corr_t, corr_y, corr_x}, '0);
        valid_bits = '0;

        run_vectors();
        if (sums_checked < 100) begin
            failed++;
            $display("only %0d sum phases checked", sums_checked);
        end
        $display("%0d model operations, longest fit %0d cycles, %0d sum phases checked", ops_run, longest_fit, sums_checked);
        expect_equal("vector file read to its end", 48'(ops_ended && ops_run > 300), 48'd1);
        expect_equal("fit within its cycle budget", 48'(longest_fit <= FIT_CYCLES_LIMIT), 48'd1);

        // plan_in_ready does not follow plan_out_ready within a cycle
        plan_out_ready = 1'b0;
        #1;
        valid_bits[0] = plan_in_ready;
        plan_out_ready = 1'b1;
        #1;
        expect_equal("plan_in_ready apart from plan_out_ready", 48'(plan_in_ready), 48'(valid_bits[0]));
        tick();

        // stress with the correction applied, across a BIST hold, then without it
        enable = 1'b1;
        stress = 1'b1;
        plan_limit = 150;
        wait (planned == 100);
        hold = 1'b1;
        repeat (2) tick();
        expect_equal("planner idle during BIST", {plan_in_ready, plan_out_valid}, '0);
        repeat (20) begin
            tick();
            if (plan_in_ready || plan_out_valid) begin
                failed++;
                $display("%0t: planner active during BIST", $time);
            end
        end
        hold = 1'b0;
        stream(300);
        enable = 1'b0;
        stream(400);
        stress = 1'b0;
        expect_equal("every offset out once", 48'(plan_checked), 48'(planned));

        // core reset in mid-traffic: the channels go idle
        rst_n = 1'b0;
        tick();
        expect_equal("planner idle after reset", {plan_in_ready, plan_out_valid}, '0);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #3000000;
        $error("BENCH FAIL: watchdog");
        $finish;
    end

    // SUMS AT THE END OF THE SUM PHASE
    // The sums must be final in the first cycle after the sum phase, whatever the
    // depth of their pipeline, since the quotients may start from them at once.
    int sums_checked = 0;

    always @(posedge clk) begin
        if (rst_n && dut.state_q == dut.FIT_CHECK) begin
            int n;
            int sx;
            int sy;
            int ksx;
            int k;
            int kk;

            n = 0;
            sx = 0;
            sy = 0;
            ksx = 0;
            k = 0;
            kk = 0;
            for (int i = 0; i < 8; i++) begin
                if (dut.hist_valid_q[i]) begin
                    n++;
                    sx += int'($signed(dut.hist_sx_q[i]));
                    sy += int'($signed(dut.hist_sy_q[i]));
                    ksx += int'(dut.hist_strip_q[i]) * int'($signed(dut.hist_sx_q[i]));
                    k += int'(dut.hist_strip_q[i]);
                    kk += int'(dut.hist_strip_q[i]) * int'(dut.hist_strip_q[i]);
                end
            end
            sums_checked++;
            if (int'(dut.n_q) != n || int'(dut.sum_sx_q) != sx || int'(dut.sum_sy_q) != sy
                || int'(dut.sum_ksx_q) != ksx || int'(dut.sum_k_q) != k || int'(dut.sum_kk_q) != kk) begin
                failed++;
                $display("%0t: sums at the end of the sum phase: n %0d sx %0d sy %0d ksx %0d k %0d kk %0d, expected %0d %0d %0d %0d %0d %0d",
                         $time, dut.n_q, dut.sum_sx_q, dut.sum_sy_q, dut.sum_ksx_q, dut.sum_k_q, dut.sum_kk_q,
                         n, sx, sy, ksx, k, kk);
            end
        end
    end

endmodule
