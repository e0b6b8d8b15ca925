`timescale 1ns/1ps

module func_tb;

    function automatic real period_plusarg();
        real value;
        if (!$value$plusargs("period_ns=%f", value)) begin
            value = 0.0;
        end
        return value;
    endfunction

    real core_period = period_plusarg();  // the design file's clk_core period
    localparam real PIX_PERIOD  = 20.0;
    localparam logic [11:0] REG_ID    = 12'h000;
    localparam logic [11:0] REG_MBIST = 12'h040;

    // PORTS
    logic        clk_core = 1'b0;
    logic        rst_core_n;
    logic        pix_clk = 1'b0;
    logic        pix_rst_n;
    logic        pix_tready;
    logic        plan_in_valid;
    logic        plan_in_ready;
    logic [47:0] plan_in_data;
    logic        plan_out_valid;
    logic        plan_out_ready;
    logic [47:0] plan_out_data;
    logic        axil_clk = 1'b0;
    logic        axil_rst_n;
    logic        axil_awready;
    logic        axil_wready;
    logic        axil_bvalid;
    logic [1:0]  axil_bresp;
    logic        axil_arvalid;
    logic        axil_arready;
    logic [11:0] axil_araddr;
    logic        axil_rvalid;
    logic        axil_rready;
    logic [31:0] axil_rdata;
    logic [1:0]  axil_rresp;
    logic        irq;
    logic [7:0]  scan_out;
    logic        mbist_en;
    logic        mbist_done;
    logic        mbist_fail;

    gingham_trk dut (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .pix_clk        (pix_clk),
        .pix_rst_n      (pix_rst_n),
        .pix_tdata      (32'd0),
        .pix_tvalid     (1'b0),
        .pix_tready     (pix_tready),
        .pix_tlast      (1'b0),
        .pix_tuser      (1'b0),
        .plan_in_valid  (plan_in_valid),
        .plan_in_ready  (plan_in_ready),
        .plan_in_data   (plan_in_data),
        .plan_out_valid (plan_out_valid),
        .plan_out_ready (plan_out_ready),
        .plan_out_data  (plan_out_data),
        .axil_clk       (axil_clk),
        .axil_rst_n     (axil_rst_n),
        .axil_awvalid   (1'b0),
        .axil_awready   (axil_awready),
        .axil_awaddr    (12'd0),
        .axil_wvalid    (1'b0),
        .axil_wready    (axil_wready),
        .axil_wdata     (32'd0),
        .axil_wstrb     (4'd0),
        .axil_bvalid    (axil_bvalid),
        .axil_bready    (1'b1),
        .axil_bresp     (axil_bresp),
        .axil_arvalid   (axil_arvalid),
        .axil_arready   (axil_arready),
        .axil_araddr    (axil_araddr),
        .axil_rvalid    (axil_rvalid),
        .axil_rready    (axil_rready),
        .axil_rdata     (axil_rdata),
        .axil_rresp     (axil_rresp),
        .irq            (irq),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out),
        .mbist_en       (mbist_en),
        .mbist_done     (mbist_done),
        .mbist_fail     (mbist_fail)
    );

    // CLOCKS
    // axil_clk rises with every other clk_core rising edge, both set in one step so that no
    // register of either clock sees the other's edge late. The pixel clock runs at an unrelated phase.
    initial begin
        if (core_period <= 0.0) begin
            $display("GATE FAIL no +period_ns");
            $fatal(1, "no +period_ns");
        end
        forever begin
            #(core_period / 2.0);
            axil_clk = !axil_clk;
            clk_core = 1'b1;
            #(core_period / 2.0);
            clk_core = 1'b0;
        end
    end

    initial begin
        #3.1416;
        forever #(PIX_PERIOD / 2.0) pix_clk = !pix_clk;
    end

    // RESULT
    int errors = 0;

    function automatic void fail(input string text);
        errors++;
        if (errors <= 30)
            $display("[%0.1f ns] ERROR %s", $realtime, text);
    endfunction

    task automatic finish();
        $display("%0d errors", errors);
        if (errors == 0) begin
            $display("GATE PASS");
        end else begin
            $display("GATE FAIL");
            $error("%0d errors", errors);
        end
        $finish;
    endtask

    // CONTROL OUTPUTS
    // Judged on every falling edge of both free clocks once the resets have acted. Data outputs
    // (plan_out_data, axil_rdata) are judged only while their valid is high.
    bit judge = 1'b0;
    bit x_check = 1'b0;
    int unknown_count [string];

    function automatic void judge_outputs();
        if (!judge)
            return;
        check_known("pix_tready", pix_tready);
        check_known("plan_in_ready", plan_in_ready);
        check_known("plan_out_valid", plan_out_valid);
        check_known("axil_awready", axil_awready);
        check_known("axil_wready", axil_wready);
        check_known("axil_bvalid", axil_bvalid);
        check_known("axil_bresp", ^axil_bresp);
        check_known("axil_arready", axil_arready);
        check_known("axil_rvalid", axil_rvalid);
        check_known("axil_rresp", ^axil_rresp);
        check_known("irq", irq);
        check_known("mbist_done", mbist_done);
        check_known("mbist_fail", mbist_fail);
        for (int k = 0; k < 8; k++)
            check_known($sformatf("scan_out[%0d]", k), scan_out[k]);
        if (plan_out_valid === 1'b1)
            check_known("plan_out_data while plan_out_valid", ^plan_out_data);
        if (axil_rvalid === 1'b1)
            check_known("axil_rdata while axil_rvalid", ^axil_rdata);
    endfunction

    function automatic void check_known(input string name, input logic value);
        if ($isunknown(value)) begin
            if (!unknown_count.exists(name))
                fail($sformatf("%s is unknown after reset", name));
            unknown_count[name] = unknown_count.exists(name) ? unknown_count[name] + 1 : 1;
        end
    endfunction

    always @(negedge clk_core) judge_outputs();
    always @(negedge pix_clk) judge_outputs();

    // REGISTER READ
    // Handshakes are judged at the falling edge, where the block's outputs hold their value up to
    // the rising edge that completes the transfer.
    task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
        @(negedge axil_clk);
        axil_araddr = addr;
        axil_arvalid = 1'b1;
        while (axil_arready !== 1'b1) @(negedge axil_clk);
        @(negedge axil_clk);
        axil_arvalid = 1'b0;
        axil_rready = 1'b1;
        while (axil_rvalid !== 1'b1) @(negedge axil_clk);
        data = axil_rdata;
        @(negedge axil_clk);
        axil_rready = 1'b0;
    endtask

    // RESETS
    // All three resets are held for 20 core cycles with the clocks running, and released at
    // different phases as the top testbench does.
    task automatic reset_all();
        rst_core_n = 1'b0;
        axil_rst_n = 1'b0;
        pix_rst_n = 1'b0;
        mbist_en = 1'b0;
        plan_in_valid = 1'b0;
        plan_in_data = '0;
        plan_out_ready = 1'b0;
        axil_arvalid = 1'b0;
        axil_araddr = '0;
        axil_rready = 1'b0;
        repeat (12) @(posedge clk_core);
        judge = x_check;
        repeat (8) @(posedge clk_core);
        #(0.3 * core_period);
        rst_core_n = 1'b1;
        @(posedge axil_clk);
        #(1.4 * core_period);
        axil_rst_n = 1'b1;
        @(posedge pix_clk);
        #(0.45 * PIX_PERIOD);
        pix_rst_n = 1'b1;
    endtask

    // X FROM RESET
    // After the release the block idles for 400 core cycles, then serves one register read and one
    // planner transfer, whose data must be known.
    task automatic test_reset();
        logic [31:0] data;
        logic [47:0] offset;
        x_check = 1'b1;
        reset_all();
        repeat (400) @(posedge clk_core);

        axi_read(REG_ID, data);
        if (data[31:8] !== 24'h4754_01)
            fail($sformatf("ID reads %h", data));

        offset = 48'h0123_4567_89AB;
        @(negedge clk_core);
        plan_in_data = offset;
        plan_in_valid = 1'b1;
        plan_out_ready = 1'b1;
        while (plan_in_ready !== 1'b1) @(negedge clk_core);
        @(negedge clk_core);
        plan_in_valid = 1'b0;
        while (plan_out_valid !== 1'b1) @(negedge clk_core);
        if (plan_out_data !== offset)
            fail($sformatf("plan_out_data %h for plan_in_data %h with tracking off", plan_out_data, offset));
        repeat (20) @(posedge clk_core);
        foreach (unknown_count[name])
            $display("%s unknown on %0d judged edges", name, unknown_count[name]);
    endtask

    // MEMORY BIST
    // +expect_flags gives the fail flags that the MBIST register must show (bits 23:16 for
    // u_spec[0..7], 27:24 for u_ref[0..3]); mbist_fail must rise exactly when any is set.
    task automatic test_mbist();
        logic [31:0] data;
        logic [11:0] expect_flags;
        int          cycles;
        if (!$value$plusargs("expect_flags=%h", expect_flags))
            expect_flags = '0;
        reset_all();
        repeat (20) @(posedge clk_core);

        @(negedge clk_core);
        mbist_en = 1'b1;
        cycles = 0;
        while (mbist_done !== 1'b1 && cycles < 80000) begin
            @(posedge clk_core);
            cycles++;
        end
        $display("mbist_done after %0d cycles, mbist_fail %b", cycles, mbist_fail);
        if (mbist_done !== 1'b1)
            fail("mbist_done never rose");
        if (mbist_fail !== (expect_flags != 0))
            fail($sformatf("mbist_fail is %b, expected %b", mbist_fail, expect_flags != 0));

        axi_read(REG_MBIST, data);
        $display("MBIST register %h", data);
        if (data[1:0] !== {expect_flags != 0, 1'b1} || data[27:16] !== expect_flags)
            fail($sformatf("MBIST register reads %h, expected fail flags %h", data, expect_flags));

        @(negedge clk_core);
        mbist_en = 1'b0;
        repeat (10) @(posedge clk_core);
        if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
            fail("mbist_done or mbist_fail still high after mbist_en fell");
    endtask

    initial begin
        string test;
        if (!$value$plusargs("test=%s", test))
            test = "reset";
        case (test)
            "reset": test_reset();
            "mbist": test_mbist();
            default: fail($sformatf("unknown test %s", test));
        endcase
        finish();
    end

    // WATCHDOG
    initial begin
        #(100000 * core_period);
        fail("watchdog");
        finish();
    end

endmodule
