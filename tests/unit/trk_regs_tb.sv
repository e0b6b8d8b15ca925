// Unit testbench of the AXI4-Lite register slave.
module trk_regs_tb;

    localparam int N_BFLY = 2;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;

    logic        awvalid = 1'b0;
    logic        awready;
    logic [11:0] awaddr = '0;
    logic        wvalid = 1'b0;
    logic        wready;
    logic [31:0] wdata = '0;
    logic [3:0]  wstrb = '0;
    logic        bvalid;
    logic        bready = 1'b0;
    logic [1:0]  bresp;
    logic        arvalid = 1'b0;
    logic        arready;
    logic [11:0] araddr = '0;
    logic        rvalid;
    logic        rready = 1'b0;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        irq;

    logic        cfg_enable;
    logic [15:0] cfg_gain_x;
    logic [15:0] cfg_gain_y;
    logic [15:0] cfg_gain_t;
    logic [31:0] cfg_peak_min;
    logic        capture_req;
    logic        capture_ack = 1'b0;
    logic        strip_event = 1'b0;
    logic        strip_rejected = 1'b0;
    logic        strip_event_ack;
    logic        capture_event = 1'b0;
    logic        capture_event_ack;
    logic        capturing = 1'b0;
    logic [11:0] mbist_flags = 12'hA5C;

    trk_regs #(.N_BFLY(N_BFLY)) dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .axil_awvalid      (awvalid),
        .axil_awready      (awready),
        .axil_awaddr       (awaddr),
        .axil_wvalid       (wvalid),
        .axil_wready       (wready),
        .axil_wdata        (wdata),
        .axil_wstrb        (wstrb),
        .axil_bvalid       (bvalid),
        .axil_bready       (bready),
        .axil_bresp        (bresp),
        .axil_arvalid      (arvalid),
        .axil_arready      (arready),
        .axil_araddr       (araddr),
        .axil_rvalid       (rvalid),
        .axil_rready       (rready),
        .axil_rdata        (rdata),
        .axil_rresp        (rresp),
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
        .ref_valid         (1'b1),
        .capturing         (capturing),
        .tracking          (1'b0),
        .mbist_active      (1'b1),
        .history_valid     (8'h35),
        .last_sx           (16'h1234),
        .last_sy           (16'hFEDC),
        .last_strip        (3'd5),
        .last_valid        (1'b1),
        .corr_x            (16'h0102),
        .corr_y            (16'h0304),
        .corr_t            (16'hF00D),
        .mbist_done        (1'b1),
        .mbist_fail        (1'b0),
        .mbist_flags       (mbist_flags)
    );

    always #5 clk = !clk;

    int passed = 0;
    int failed = 0;

    task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
        if (got === want) begin
            passed++;
        end else begin
            failed++;
            $display("%s: got %08h, expected %08h", what, got, want);
        end
    endtask

    // BUS TASKS
    // Inputs change 1 ns after a rising edge; handshakes are sampled at the edge.
    task automatic tick();
        @(posedge clk);
        #1;
    endtask

    task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                         input int address_delay = 0, input int data_delay = 0);
        bit aw_done;
        bit w_done;
        aw_done = 1'b0;
        w_done  = 1'b0;
        for (int cycle = 0; !(aw_done && w_done); cycle++) begin
            if (cycle >= address_delay && !aw_done) begin
                awvalid = 1'b1;
                awaddr  = addr;
            end
            if (cycle >= data_delay && !w_done) begin
                wvalid = 1'b1;
                wdata  = data;
                wstrb  = strb;
            end
            @(posedge clk);
            if (awvalid && awready) begin
                aw_done = 1'b1;
            end
            if (wvalid && wready) begin
                w_done = 1'b1;
            end
            #1;
            if (aw_done) begin
                awvalid = 1'b0;
            end
            if (w_done) begin
                wvalid = 1'b0;
            end
        end
        bready = 1'b1;
        do begin
            @(posedge clk);
        end while (!bvalid);
        expect_equal("bresp", 32'(bresp), 32'd0);
        #1;
        bready = 1'b0;
    endtask

    task automatic read(input logic [11:0] addr, output logic [31:0] data);
        arvalid = 1'b1;
        araddr  = addr;
        do begin
            @(posedge clk);
        end while (!arready);
        #1;
        arvalid = 1'b0;
        rready  = 1'b1;
        do begin
            @(posedge clk);
        end while (!rvalid);
        data = rdata;
        expect_equal("rresp", 32'(rresp), 32'd0);
        #1;
        rready = 1'b0;
    endtask

    task automatic check_read(input logic [11:0] addr, input logic [31:0] want);
        logic [31:0] data;
        read(addr, data);
        expect_equal($sformatf("read %03h", addr), data, want);
    endtask

    // core side of a return-to-zero event
    task automatic strip_done(input logic rejected);
        strip_event    = 1'b1;
        strip_rejected = rejected;
        while (!strip_event_ack) begin
            tick();
        end
        strip_event = 1'b0;
        while (strip_event_ack) begin
            tick();
        end
    endtask

    logic [31:0] value;
    int          id_version = 2;
    logic [31:0] id_word;

    initial begin
        // the release's version field, 2 unless +id_version=N
        void'($value$plusargs("id_version=%d", id_version));
        id_word = {16'h4754, 8'(id_version), 8'(N_BFLY)};

        // RESET VALUES AND READY DURING RESET
        // The address rests at the ID through both resets here.
        repeat (3) begin
            tick();
            expect_equal("rdata in reset", rdata, 32'd0);
        end
        rst_n = 1'b1;
        expect_equal("rdata after reset", rdata, 32'd0);

        // an access in the first cycle after reset is served
        check_read(12'h000, id_word);

        // again with arvalid high
        rst_n   = 1'b0;
        awvalid = 1'b1;
        wvalid  = 1'b1;
        arvalid = 1'b1;
        repeat (3) begin
            tick();
            expect_equal("ready in reset", {awready, wready, arready, bvalid, rvalid}, '0);
            expect_equal("rdata in reset with arvalid", rdata, 32'd0);
        end
        awvalid = 1'b0;
        wvalid  = 1'b0;
        rst_n   = 1'b1;
        expect_equal("rdata after reset with arvalid", rdata, 32'd0);
        check_read(12'h000, id_word);
        check_read(12'h004, 32'd0);
        check_read(12'h020, 32'h0100);
        check_read(12'h024, 32'h0100);
        check_read(12'h028, 32'h0100);
        check_read(12'h02C, 32'd0);
        check_read(12'h00C, 32'h0000_3509);
        check_read(12'h030, 32'hFEDC_1234);
        check_read(12'h034, 32'h0000_0105);
        check_read(12'h038, 32'h0304_0102);
        check_read(12'h03C, 32'h0000_F00D);
        check_read(12'h040, 32'h0A5C_0001);
        check_read(12'h044, 32'd0);
        check_read(12'hFFC, 32'd0);

        // WRITE ORDERS AND STROBES
        write(12'h004, 32'h1);
        expect_equal("enable", 32'(cfg_enable), 32'd1);
        write(12'h020, 32'h0000_ABCD, 4'b0001, 0, 3);       // data three cycles after the address
        check_read(12'h020, 32'h0000_01CD);
        write(12'h024, 32'h0000_8765, 4'b0011, 4, 0);       // data four cycles before the address
        check_read(12'h024, 32'h0000_8765);
        write(12'h028, 32'hFFFF_4321, 4'b0010);
        check_read(12'h028, 32'h0000_4300);
        write(12'h02D, 32'h1122_3344, 4'b1100);             // bits 1:0 of the address are ignored
        check_read(12'h02C, 32'h1122_0000);
        expect_equal("config out", {cfg_gain_x, cfg_gain_y}, 32'h01CD_8765);
        expect_equal("gain t out", 32'(cfg_gain_t), 32'h4300);
        expect_equal("peak min out", cfg_peak_min, 32'h1122_0000);

        // read-only and unmapped writes are ignored
        write(12'h000, 32'hFFFF_FFFF);
        write(12'h018, 32'hFFFF_FFFF);
        write(12'h200, 32'hFFFF_FFFF);
        check_read(12'h000, id_word);
        check_read(12'h018, 32'd0);

        // one transfer a channel: the address waits for its data, and the response for bready
        awvalid = 1'b1;
        awaddr  = 12'h004;
        tick();
        awvalid = 1'b0;
        expect_equal("awready while the address waits", 32'(awready), 32'd0);
        expect_equal("wready while the address waits", 32'(wready), 32'd1);
        wvalid = 1'b1;
        wdata  = 32'h0;
        wstrb  = 4'hF;
        tick();
        wvalid = 1'b0;
        repeat (3) begin
            expect_equal("bvalid held", 32'(bvalid), 32'd1);
            expect_equal("readies low while the response waits", {awready, wready}, 32'd0);
            tick();
        end
        bready = 1'b1;
        tick();
        bready = 1'b0;
        expect_equal("bvalid after bready", 32'(bvalid), 32'd0);
        expect_equal("enable cleared", 32'(cfg_enable), 32'd0);

        // READ RESPONSE HELD
        // The address stays at the ID while the response waits for rready.
        arvalid = 1'b1;
        araddr  = 12'h000;
        tick();
        arvalid = 1'b0;
        repeat (3) begin
            expect_equal("rvalid held", 32'(rvalid), 32'd1);
            expect_equal("rdata held", rdata, id_word);
            tick();
        end
        arvalid = 1'b1;
        repeat (3) begin
            expect_equal("rvalid held with arvalid", 32'(rvalid), 32'd1);
            expect_equal("arready while the response waits", 32'(arready), 32'd0);
            expect_equal("rdata held with arvalid", rdata, id_word);
            tick();
        end
        arvalid = 1'b0;
        rready  = 1'b1;
        tick();
        rready = 1'b0;
        expect_equal("rvalid after rready", 32'(rvalid), 32'd0);
        check_read(12'h004, 32'd0);
        check_read(12'h000, id_word);

        // SAME-CYCLE CASES
        // a read and a write of one register in one cycle return the value before the write
        awvalid = 1'b1;
        awaddr  = 12'h02C;
        wvalid  = 1'b1;
        wdata   = 32'h5555_AAAA;
        wstrb   = 4'hF;
        arvalid = 1'b1;
        araddr  = 12'h02C;
        @(posedge clk);
        expect_equal("same-cycle handshakes", {awready, wready, arready}, 32'h7);
        #1;
        awvalid = 1'b0;
        wvalid  = 1'b0;
        arvalid = 1'b0;
        bready  = 1'b1;
        rready  = 1'b1;
        @(posedge clk);
        expect_equal("same-cycle read", rdata, 32'h1122_0000);
        #1;
        bready = 1'b0;
        rready = 1'b0;
        check_read(12'h02C, 32'h5555_AAAA);

        // a CMD write and a STATUS read in one cycle show the request in the next read
        awvalid = 1'b1;
        awaddr  = 12'h008;
        wvalid  = 1'b1;
        wdata   = 32'h1;
        arvalid = 1'b1;
        araddr  = 12'h00C;
        tick();
        awvalid = 1'b0;
        wvalid  = 1'b0;
        arvalid = 1'b0;
        bready  = 1'b1;
        rready  = 1'b1;
        @(posedge clk);
        expect_equal("status with the write", rdata, 32'h0000_3509);
        #1;
        bready = 1'b0;
        rready = 1'b0;
        check_read(12'h00C, 32'h0000_3519);
        check_read(12'h008, 32'h1);

        // CAPTURE COMMAND
        expect_equal("capture request", 32'(capture_req), 32'd1);
        write(12'h008, 32'h1);                              // merges into the pending request
        capture_ack = 1'b1;
        capturing   = 1'b1;
        tick();
        expect_equal("request dropped on acknowledge", 32'(capture_req), 32'd0);
        capture_ack = 1'b0;
        write(12'h008, 32'h1);                              // merges into the running capture
        expect_equal("no request while capturing", 32'(capture_req), 32'd0);
        check_read(12'h008, 32'h0);
        capturing = 1'b0;
        write(12'h008, 32'h0);
        expect_equal("writing 0 requests nothing", 32'(capture_req), 32'd0);

        // EVENTS, COUNTERS AND INTERRUPT
        write(12'h014, 32'h7);
        strip_done(1'b0);
        strip_done(1'b1);
        strip_done(1'b0);
        check_read(12'h018, 32'd3);
        check_read(12'h01C, 32'd1);
        check_read(12'h010, 32'h3);
        expect_equal("irq", 32'(irq), 32'd1);
        write(12'h010, 32'h1);
        check_read(12'h010, 32'h2);
        write(12'h014, 32'h1);
        tick();
        expect_equal("irq masked", 32'(irq), 32'd0);
        write(12'h010, 32'h2);
        capture_event = 1'b1;
        while (!capture_event_ack) begin
            tick();
        end
        capture_event = 1'b0;
        tick();
        check_read(12'h010, 32'h4);
        expect_equal("irq masked off", 32'(irq), 32'd0);
        write(12'h014, 32'h4);
        tick();
        expect_equal("irq capture", 32'(irq), 32'd1);

        // an event in the cycle of a write that clears its bit leaves the bit set
        write(12'h010, 32'h4);
        awvalid = 1'b1;
        awaddr  = 12'h010;
        wvalid  = 1'b1;
        wdata   = 32'h1;
        strip_event = 1'b1;
        tick();
        awvalid = 1'b0;
        wvalid  = 1'b0;
        bready  = 1'b1;
        while (!strip_event_ack) begin
            tick();
        end
        strip_event = 1'b0;
        bready      = 1'b0;
        tick();
        check_read(12'h010, 32'h1);
        check_read(12'h018, 32'd4);

        // RESET ALONE
        // an event pending during the reset is counted once after it
        strip_event = 1'b1;
        rst_n       = 1'b0;
        repeat (4) tick();
        expect_equal("acknowledge in reset", 32'(strip_event_ack), 32'd0);
        expect_equal("irq in reset", 32'(irq), 32'd0);
        rst_n = 1'b1;
        while (!strip_event_ack) begin
            tick();
        end
        strip_event = 1'b0;
        while (strip_event_ack) begin
            tick();
        end
        check_read(12'h018, 32'd1);
        check_read(12'h004, 32'd0);
        check_read(12'h020, 32'h0100);
        check_read(12'h02C, 32'd0);
        check_read(12'h014, 32'd0);
        check_read(12'h010, 32'h1);

        $display("%0d passed, %0d failed", passed, failed);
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
