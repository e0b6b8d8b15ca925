// Unit testbench of the pixel input: FIFO across clocks, each reset alone, restart mark.
module trk_pix_if_tb;

    logic        pix_clk = 1'b0;
    logic        clk = 1'b0;
    logic        pix_rst_pin_n = 1'b0;
    logic        core_rst_pin_n = 1'b0;
    logic        pix_rst_n;
    logic        rst_n;

    logic [31:0] pix_tdata = '0;
    logic        pix_tvalid = 1'b0;
    logic        pix_tready;
    logic        pix_tlast = 1'b0;
    logic        pix_tuser = 1'b0;
    logic        hold = 1'b0;
    logic        head_valid;
    logic        head_restart;
    logic        head_sof;
    logic        head_eol;
    logic [31:0] head_data;
    logic        pop;

    always #10.0 pix_clk = !pix_clk;
    always #4.7165 clk = !clk;

    trk_reset_sync #(.ASYNC_ASSERT(1'b1)) u_pix_reset (
        .clk       (pix_clk),
        .rst_in_n  (pix_rst_pin_n),
        .test_mode (1'b0),
        .rst_out_n (pix_rst_n)
    );

    trk_reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_reset (
        .clk       (clk),
        .rst_in_n  (core_rst_pin_n),
        .test_mode (1'b0),
        .rst_out_n (rst_n)
    );

    trk_pix_if dut (
        .pix_clk      (pix_clk),
        .pix_rst_n    (pix_rst_n),
        .pix_tdata    (pix_tdata),
        .pix_tvalid   (pix_tvalid),
        .pix_tready   (pix_tready),
        .pix_tlast    (pix_tlast),
        .pix_tuser    (pix_tuser),
        .clk          (clk),
        .rst_n        (rst_n),
        .hold         (hold),
        .head_valid   (head_valid),
        .head_restart (head_restart),
        .head_sof     (head_sof),
        .head_eol     (head_eol),
        .head_data    (head_data),
        .pop          (pop)
    );

    int passed = 0;
    int failed = 0;

    task automatic expect_true(input string what, input bit condition);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("%0t: %s", $time, what);
        end
    endtask

    // PIXEL SOURCE
    // Each beat carries its sequence number; sof and eol follow bits of it so that
    // the flags are checked along with the data. Valid is held until accepted.
    int  sent = 0;                          // beats accepted by the block
    int  offer_percent = 70;
    bit  source_on = 1'b0;
    int  first_after_reset = 0;             // first beat accepted after the last reset
    int  base;

    function automatic logic [33:0] beat_of(input int seq);
        return {seq[3] & seq[0], seq[4] & !seq[0], 32'(seq) ^ 32'hA500_0000};
    endfunction

    always @(posedge pix_clk) begin
        bit accepted;
        accepted = pix_tvalid && pix_tready;
        if (accepted) begin
            sent++;
        end
        #1;
        if (!pix_tvalid || accepted) begin
            pix_tvalid = source_on && ($urandom_range(99) < offer_percent);
            {pix_tuser, pix_tlast, pix_tdata} = beat_of(sent);
        end
    end

    // CORE SINK
    int  pop_percent = 60;
    int  expected = 0;                      // next sequence number
    bit  resync = 1'b0;                     // a restart mark came: the next beat may skip lost ones
    int  restarts = 0;
    int  received = 0;

    logic pop_draw = 1'b0;

    assign pop = head_valid && pop_draw;

    always @(posedge clk) begin
        #0.5;
        pop_draw <= ($urandom_range(99) < pop_percent);
    end

    always @(posedge clk) begin
        if (rst_n && pop) begin
            if (head_restart) begin
                restarts++;
                resync = 1'b1;
            end else begin
                int seq;
                seq = int'(head_data ^ 32'hA500_0000);
                if (resync) begin
                    expect_true($sformatf("beat %0d after a restart, expected %0d", seq, first_after_reset),
                                seq == first_after_reset);
                    expected = seq;
                    resync   = 1'b0;
                end
                expect_true($sformatf("beat %0d, expected %0d", seq, expected), seq == expected);
                expect_true($sformatf("flags of beat %0d", seq), {head_sof, head_eol} == beat_of(seq)[33:32]);
                expected = seq + 1;
                received++;
            end
        end
    end

    task automatic wait_pix(input int n);
        repeat (n) @(posedge pix_clk);
        #2;
    endtask

    task automatic wait_core(input int n);
        repeat (n) @(posedge clk);
        #2;
    endtask

    task automatic drain();
        source_on = 1'b0;
        wait (!pix_tvalid);
        wait_core(60);
        expect_true($sformatf("all %0d beats arrived, %0d counted", sent, expected), expected == sent);
    endtask

    initial begin
        // RESET: no ready, and a restart mark once both sides are out
        wait_pix(3);
        expect_true("pix_tready low in reset", pix_tready === 1'b0);
        core_rst_pin_n = 1'b1;
        wait_core(10);
        expect_true("pix_tready low with the pixel side in reset", pix_tready === 1'b0);
        expect_true("FIFO empty with the pixel side in reset", head_valid === 1'b0);
        #3.3;
        pix_rst_pin_n = 1'b1;
        wait_pix(12);
        expect_true("pix_tready after both resets", pix_tready === 1'b1);
        expect_true("a restart mark first", restarts == 1 && received == 0);

        // STREAM WITH GAPS AND BACK-PRESSURE
        source_on = 1'b1;
        wait_pix(400);
        drain();
        expect_true("one restart mark so far", restarts == 1);

        // full FIFO: ready falls and nothing is lost
        base          = sent;
        pop_percent   = 0;
        offer_percent = 100;
        source_on     = 1'b1;
        wait_pix(30);
        expect_true("pix_tready low with the FIFO full", pix_tready === 1'b0);
        expect_true($sformatf("eight entries, the head and two in the skid buffer: %0d", sent - base), sent - base == 11);
        pop_percent = 60;
        wait_pix(200);
        drain();

        // BIST HOLD
        source_on = 1'b1;
        hold      = 1'b1;
        wait_pix(4);
        expect_true("pix_tready low during the BIST hold", pix_tready === 1'b0);
        wait_pix(20);
        expect_true("no beat during the BIST hold", pix_tready === 1'b0);
        hold = 1'b0;
        wait_pix(100);
        drain();

        // PIXEL RESET ALONE, MID-TRAFFIC, BETWEEN CLOCK EDGES
        source_on = 1'b1;
        wait_pix(50);
        #7.1;
        pix_rst_pin_n = 1'b0;
        #0.1;
        expect_true("pix_tready falls at once with the pixel reset", pix_tready === 1'b0);
        @(posedge pix_clk);
        first_after_reset = sent;
        wait_pix(5);
        #4.4;
        pix_rst_pin_n = 1'b1;
        wait_pix(150);
        drain();
        expect_true("a restart mark after the pixel reset", restarts == 2);

        // a pixel reset with the clock stopped
        source_on = 1'b1;
        wait_pix(30);
        force pix_clk = 1'b0;
        #13;
        pix_rst_pin_n = 1'b0;
        #200;
        expect_true("pix_tready low, clock stopped", pix_tready === 1'b0);
        first_after_reset = sent;
        wait_core(20);
        expect_true("core side flushed with the pixel clock stopped", head_valid === 1'b0);
        pix_rst_pin_n = 1'b1;
        #50;
        release pix_clk;
        wait_pix(150);
        drain();
        expect_true("a restart mark after the stopped reset", restarts == 3);

        // CORE RESET ALONE, MID-TRAFFIC
        source_on = 1'b1;
        wait_pix(50);
        @(posedge clk);
        #1;
        core_rst_pin_n = 1'b0;
        wait_core(3);
        core_rst_pin_n = 1'b1;
        wait (dut.pix_clear === 1'b1);
        expect_true("pix_tready low while the core side flushes", pix_tready === 1'b0);
        wait (dut.pix_clear === 1'b0 && pix_tready === 1'b1);
        first_after_reset = sent;
        wait_pix(150);
        drain();
        expect_true("a restart mark after the core reset", restarts == 4);

        // a one-cycle core reset
        source_on = 1'b1;
        wait_pix(40);
        @(posedge clk);
        #1;
        core_rst_pin_n = 1'b0;
        @(posedge clk);
        #1;
        core_rst_pin_n = 1'b1;
        wait (dut.pix_clear === 1'b1);
        wait (dut.pix_clear === 1'b0 && pix_tready === 1'b1);
        first_after_reset = sent;
        wait_pix(150);
        drain();
        expect_true("a restart mark after the short core reset", restarts == 5);

        $display("%0d beats, %0d passed, %0d failed", received, passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #200000;
        $error("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
