// Unit testbench of the March C- controller with the SRAM wrappers and injected cell faults.
module trk_mbist_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        go = 1'b0;
    logic        busy;
    logic        done;
    logic        fail;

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

    always #5 clk = !clk;

    int passed = 0;
    int failed = 0;

    trk_mbist dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .go           (go),
        .busy         (busy),
        .done         (done),
        .fail         (fail),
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

    // SRAM WRAPPERS, FUNCTIONAL PORTS IDLE
    for (genvar i = 0; i < 8; i++) begin : g_spec
        logic [63:0] dout;
        trk_sram_spec u_sram (
            .clk          (clk),
            .rst_n        (rst_n),
            .men          (1'b0),
            .wen          (1'b0),
            .ren          (1'b0),
            .addr         (10'd0),
            .din          (64'd0),
            .dout         (dout),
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

    for (genvar i = 0; i < 4; i++) begin : g_ref
        logic [63:0] dout;
        trk_sram_ref u_sram (
            .clk          (clk),
            .rst_n        (rst_n),
            .men          (1'b0),
            .wen          (1'b0),
            .ren          (1'b0),
            .addr         (9'd0),
            .din          (64'd0),
            .dout         (dout),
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

    // FAULTS
    // After every edge the faulty cells are set in the macro models' arrays.
    int fault = 0;                          // 0 none, 1 stuck-at-0, 2 stuck-at-1, 3 address coupling, 4 late flip

    always @(negedge clk) begin
        case (fault)
            1: g_spec[5].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[700][33] = 1'b0;
            2: g_ref[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511][63] = 1'b1;
            default: begin
            end
        endcase
    end

    // A bit of the reference group's last word flips during the final read element of
    // the last background, so only the test's last read sees it and the drain must
    // cover the wrappers' compare.
    always @(negedge clk) begin
        if (fault == 4 && dut.state_q == dut.BIST_MARCH && dut.group_q == 2'd2 && dut.background_q
            && dut.element_q == 3'd5 && dut.addr_q == 10'd500) begin
            g_ref[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511][17] =
                !g_ref[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511][17];
        end
    end

    // a write to address 200 of u_spec[1] also lands on address 201
    always @(posedge clk) begin
        if (fault == 3 && bist_en && bist_select[1] && bist_write && bist_addr == 10'd200) begin
            #1;
            g_spec[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[201] =
                g_spec[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[200];
        end
    end

    // BUS RULES
    // bist_en changes only with no access in the cycle before and after, and
    // an access reads or writes exactly one group of four macros.
    logic        en_before;
    logic [11:0] select_before;

    always @(posedge clk) begin
        en_before     <= bist_en;
        select_before <= bist_select;
        if (rst_n && bist_en != en_before && (bist_select != '0 || select_before != '0)) begin
            failed++;
            $display("%0t: access next to a change of bist_en", $time);
        end
        if (rst_n && (bist_read || bist_write)) begin
            if (!(bist_select inside {12'h00F, 12'h0F0, 12'hF00}) || (bist_read && bist_write) || !bist_en) begin
                failed++;
                $display("%0t: bad BIST access %03h", $time, bist_select);
            end
        end
        if (rst_n && !go && (done || fail) && !busy) begin
            failed++;
            $display("%0t: done or fail outside BIST", $time);
        end
    end

    task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
        if (got === want) begin
            passed++;
        end else begin
            failed++;
            $display("%0t: %s: got %0h, expected %0h", $time, what, got, want);
        end
    endtask

    // one whole BIST run; returns the fail flags
    int reads;
    int writes;

    always @(posedge clk) begin
        if (bist_read) begin
            reads++;
        end
        if (bist_write) begin
            writes++;
        end
    end

    task automatic run(input int with_fault, input logic want_fail, input logic [11:0] want_flags);
        int cycles;
        fault  = with_fault;
        reads  = 0;
        writes = 0;
        @(posedge clk);
        #1;
        go = 1'b1;
        cycles = 0;
        while (!done && cycles < 60000) begin
            @(posedge clk);
            #1;
            cycles++;
        end
        expect_equal($sformatf("fault %0d: done", with_fault), 32'(done), 32'd1);
        expect_equal($sformatf("fault %0d: fail", with_fault), 32'(fail), 32'(want_fail));
        expect_equal($sformatf("fault %0d: flags", with_fault), 32'(bist_fail), 32'(want_flags));
        repeat (5) @(posedge clk);
        #1;
        expect_equal("done held", {done, fail}, {1'b1, want_fail});
        go = 1'b0;
        @(posedge clk);
        #1;
        expect_equal("done and fail fall with mbist_en", {done, fail}, '0);
        while (busy) begin
            @(posedge clk);
            #1;
        end
        expect_equal("bist_en low at the end", 32'(bist_en), 32'd0);
        $display("fault %0d: %0d cycles, %0d reads, %0d writes, flags %03h", with_fault, cycles, reads, writes, bist_fail);
    endtask

    initial begin
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;
        @(posedge clk);
        #1;
        expect_equal("idle after reset", {busy, done, fail, bist_en}, '0);

        // March C- on two groups of 1024 words and one of 512, two backgrounds, five
        // reads and five writes a word
        run(0, 1'b0, 12'h000);
        expect_equal("reads", reads, 2 * (2 * 5 * 1024 + 5 * 512));
        expect_equal("writes", writes, 2 * (2 * 5 * 1024 + 5 * 512));
        run(1, 1'b1, 12'h020);
        run(2, 1'b1, 12'h400);
        run(3, 1'b1, 12'h002);
        run(4, 1'b1, 12'h800);

        // the flags of a failing run are cleared when the next run starts
        run(0, 1'b0, 12'h000);

        // mbist_en falls in mid-test: the bus is released cleanly
        fault = 0;
        go = 1'b1;
        repeat (3000) @(posedge clk);
        #1;
        expect_equal("busy in mid-test", {busy, bist_en}, 2'b11);
        go = 1'b0;
        repeat (5) @(posedge clk);
        #1;
        expect_equal("released after mid-test stop", {busy, bist_en, bist_select != '0}, '0);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #4000000;
        $error("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
