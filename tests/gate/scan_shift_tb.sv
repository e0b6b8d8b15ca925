`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS  = 8;
    localparam int PATTERN = 128;           // known bits shifted through each chain
    localparam real PERIOD = 40.0;          // every clock in shift mode

    logic        clk_core = 1'b0;
    logic        axil_clk = 1'b0;
    logic        pix_clk = 1'b0;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    gingham_trk dut (
        .clk_core       (clk_core),
        .rst_core_n     (1'b1),
        .pix_clk        (pix_clk),
        .pix_rst_n      (1'b1),
        .pix_tdata      (32'd0),
        .pix_tvalid     (1'b0),
        .pix_tready     (),
        .pix_tlast      (1'b0),
        .pix_tuser      (1'b0),
        .plan_in_valid  (1'b0),
        .plan_in_ready  (),
        .plan_in_data   (48'd0),
        .plan_out_valid (),
        .plan_out_ready (1'b0),
        .plan_out_data  (),
        .axil_clk       (axil_clk),
        .axil_rst_n     (1'b1),
        .axil_awvalid   (1'b0),
        .axil_awready   (),
        .axil_awaddr    (12'd0),
        .axil_wvalid    (1'b0),
        .axil_wready    (),
        .axil_wdata     (32'd0),
        .axil_wstrb     (4'd0),
        .axil_bvalid    (),
        .axil_bready    (1'b0),
        .axil_bresp     (),
        .axil_arvalid   (1'b0),
        .axil_arready   (),
        .axil_araddr    (12'd0),
        .axil_rvalid    (),
        .axil_rready    (1'b0),
        .axil_rdata     (),
        .axil_rresp     (),
        .irq            (),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .mbist_en       (1'b0),
        .mbist_done     (),
        .mbist_fail     ()
    );

    // CLOCKS
    // The tester gives all three clocks the same 40 ns waveform. Inputs move and outputs are
    // sampled at the falling edge, half a period away from every register.
    always #(PERIOD / 2.0) begin
        clk_core = !clk_core;
        axil_clk = !axil_clk;
        pix_clk  = !pix_clk;
    end

    // PATTERNS
    // A 16-bit LFSR with a different seed for each chain gives runs of both values and every
    // short sequence, so a chain one flop too long or too short fails.
    int          length [CHAINS];
    bit          inverted [CHAINS];
    bit          pattern [CHAINS][PATTERN];
    int          errors = 0;
    int          checked = 0;

    task automatic make_patterns();
        logic [15:0] lfsr;
        for (int k = 0; k < CHAINS; k++) begin
            lfsr = 16'hACE1 ^ (16'(k) * 16'h1F35);
            for (int i = 0; i < PATTERN; i++) begin
                pattern[k][i] = lfsr[0];
                lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
            end
        end
    endtask

    task automatic fail(input string text);
        errors++;
        if (errors <= 20)
            $display("[%0t] ERROR %s", $time, text);
    endtask

    initial begin
        int longest;
        int cycles;
        int position;
        logic expected;

        for (int k = 0; k < CHAINS; k++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
                $display("GATE FAIL");
                $error("no length for chain %0d (+length%0d=N)", k, k);
                $finish;
            end
            if (!$value$plusargs($sformatf("inverted%0d=%%d", k), inverted[k]))
                inverted[k] = 1'b0;
        end
        longest = 0;
        foreach (length[k])
            longest = (length[k] > longest) ? length[k] : longest;
        make_patterns();

        // SHIFT MODE
        test_mode = 1'b1;
        scan_en = 1'b1;
        scan_in = 'x;
        @(negedge clk_core);

        // SHIFT AND COMPARE
        // Cycle i puts pattern bit i into the first flop of each chain. The registers start
        // unknown, so scan_out must stay unknown until the last flop has taken bit 0, which is
        // after exactly as many shift edges as the chain has flops.
        cycles = longest + PATTERN;
        for (int i = 0; i < cycles; i++) begin
            for (int k = 0; k < CHAINS; k++)
                scan_in[k] = (i < PATTERN) ? pattern[k][i] : 1'b0;
            @(posedge clk_core);
            @(negedge clk_core);
            for (int k = 0; k < CHAINS; k++) begin
                position = i - (length[k] - 1);
                if (position < 0) begin
                    if (!$isunknown(scan_out[k]))
                        fail($sformatf("chain %0d: scan_out is %b after %0d edges, before its %0d flops are filled",
                                       k, scan_out[k], i + 1, length[k]));
                end else if (position < PATTERN) begin
                    expected = pattern[k][position] ^ inverted[k];
                    checked++;
                    if (scan_out[k] !== expected)
                        fail($sformatf("chain %0d: bit %0d reads %b after %0d edges, expected %b",
                                       k, position, scan_out[k], i + 1, expected));
                end
            end
        end

        $display("%0d bits compared on %0d chains, %0d shift cycles of %0.0f ns, %0d errors",
                 checked, CHAINS, cycles, PERIOD, errors);
        if (errors == 0 && checked == CHAINS * PATTERN) begin
            $display("GATE PASS");
        end else begin
            $display("GATE FAIL");
            $error("scan shift failed");
        end
        $finish;
    end

endmodule
