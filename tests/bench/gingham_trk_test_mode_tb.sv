`timescale 1ns/1ps

module gingham_trk_test_mode_tb;

    // REGISTER MAP
    localparam logic [11:0] REG_ID     = 12'h000;
    localparam logic [11:0] REG_GAIN_X = 12'h020;
    localparam logic [11:0] REG_GAIN_Y = 12'h024;

    localparam logic [31:0] ID_VALUE     = 32'h4754_0202;
    localparam logic [31:0] GAIN_RESET   = 32'h0000_0100;
    localparam logic [31:0] GAIN_X_VALUE = 32'h0000_0234;
    localparam logic [31:0] GAIN_Y_VALUE = 32'h0000_0180;

    // BOUNDS
    // The release handshake between the pixel side and the core passes two two-flop synchronizers
    // and a request and acknowledge register, about eight pix_clk edges, so 40 edges leave a wide
    // margin and still catch a port that stays closed.
    localparam int PIXEL_OPEN_EDGES  = 40;
    localparam int CORE_CLOSE_EDGES  = 3;   // a core reset closes the pixel port by this pix_clk edge
    localparam int RESPONSE_EDGES    = 8;   // axil_clk edges from a transfer to its response
    localparam int ALL_LOW_EDGES     = 40;  // pix_clk edges
    localparam int PIXEL_HOLD_EDGES  = 30;
    localparam int AXIL_HOLD_EDGES   = 30;
    localparam int CORE_HOLD_EDGES   = 60;
    localparam int FIRST_FLOW_BEATS  = 256;
    localparam int FLOW_BEATS        = 128;
    localparam int MAX_ERRORS        = 40;

    // PORTS
    logic        clk_core;
    logic        rst_core_n;
    logic        pix_clk;
    logic        pix_rst_n;
    logic [31:0] pix_tdata;
    logic        pix_tvalid;
    logic        pix_tready;
    logic        pix_tlast;
    logic        pix_tuser;
    logic        plan_in_valid;
    logic        plan_in_ready;
    logic [47:0] plan_in_data;
    logic        plan_out_valid;
    logic        plan_out_ready;
    logic [47:0] plan_out_data;
    logic        axil_clk;
    logic        axil_rst_n;
    logic        axil_awvalid;
    logic        axil_awready;
    logic [11:0] axil_awaddr;
    logic        axil_wvalid;
    logic        axil_wready;
    logic [31:0] axil_wdata;
    logic [3:0]  axil_wstrb;
    logic        axil_bvalid;
    logic        axil_bready;
    logic [1:0]  axil_bresp;
    logic        axil_arvalid;
    logic        axil_arready;
    logic [11:0] axil_araddr;
    logic        axil_rvalid;
    logic        axil_rready;
    logic [31:0] axil_rdata;
    logic [1:0]  axil_rresp;
    logic        irq;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;                  // unread
    logic        mbist_en;
    logic        mbist_done;
    logic        mbist_fail;

    gingham_trk dut (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .pix_clk        (pix_clk),
        .pix_rst_n      (pix_rst_n),
        .pix_tdata      (pix_tdata),
        .pix_tvalid     (pix_tvalid),
        .pix_tready     (pix_tready),
        .pix_tlast      (pix_tlast),
        .pix_tuser      (pix_tuser),
        .plan_in_valid  (plan_in_valid),
        .plan_in_ready  (plan_in_ready),
        .plan_in_data   (plan_in_data),
        .plan_out_valid (plan_out_valid),
        .plan_out_ready (plan_out_ready),
        .plan_out_data  (plan_out_data),
        .axil_clk       (axil_clk),
        .axil_rst_n     (axil_rst_n),
        .axil_awvalid   (axil_awvalid),
        .axil_awready   (axil_awready),
        .axil_awaddr    (axil_awaddr),
        .axil_wvalid    (axil_wvalid),
        .axil_wready    (axil_wready),
        .axil_wdata     (axil_wdata),
        .axil_wstrb     (axil_wstrb),
        .axil_bvalid    (axil_bvalid),
        .axil_bready    (axil_bready),
        .axil_bresp     (axil_bresp),
        .axil_arvalid   (axil_arvalid),
        .axil_arready   (axil_arready),
        .axil_araddr    (axil_araddr),
        .axil_rvalid    (axil_rvalid),
        .axil_rready    (axil_rready),
        .axil_rdata     (axil_rdata),
        .axil_rresp     (axil_rresp),
        .irq            (irq),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .mbist_en       (mbist_en),
        .mbist_done     (mbist_done),
        .mbist_fail     (mbist_fail)
    );

    // RESULT BOOKKEEPING
    string case_name;
    int    errors;
    int    checks;

    task automatic note(input string text);
        $display("[%0.1f ns] %s", $realtime, text);
    endtask

    task automatic fail(input string text);
        errors++;
        $display("[%0.1f ns] ERROR %s: %s", $realtime, case_name, text);
        if (errors == MAX_ERRORS) begin
            $display("BENCH FAIL");
            $error("stopped after %0d errors", errors);
            $finish;
        end
    endtask

    task automatic check(input bit condition, input string text);
        checks++;
        if (!condition)
            fail(text);
    endtask

    // CLOCKS
    real period_ns;

    initial begin
        real high_ns;
        period_ns = 8.333;
        void'($value$plusargs("period_ns=%f", period_ns));
        high_ns = period_ns / 2.0;
        clk_core = 1'b0;
        axil_clk = 1'b0;
        forever begin
            #(period_ns - high_ns);
            clk_core = 1'b1;
            axil_clk = !axil_clk;
            #(high_ns);
            clk_core = 1'b0;
        end
    end

    initial begin
        pix_clk = 1'b0;
        #(7.31);
        forever begin
            pix_clk = 1'b1;
            #(10.0);
            pix_clk = 1'b0;
            #(10.0);
        end
    end

    // DRIVE POINTS
    // axil_clk falls together with a clk_core rise, so register-port inputs change at the clk_core
    // fall inside the low phase of axil_clk instead.
    task automatic wait_core_drive();
        @(negedge clk_core);
    endtask

    task automatic wait_register_drive();
        do
            @(negedge clk_core);
        while (axil_clk);
    endtask

    task automatic wait_pixel_drive();
        @(negedge pix_clk);
    endtask

    // RESET RULES
    // Every domain must refuse transfers at every rising edge of its clock while its pin is low.
    // The falling edges are judged only while the pins are held still, so a pin that the bench
    // drives at a falling edge never races the check.
    bit judge_falling;
    bit judge_known;
    int core_low_pixel_edges;               // rising pix_clk edges since rst_core_n fell

    task automatic core_port_closed(input string clock_edge);
        checks++;
        if (plan_in_ready !== 1'b0 || plan_out_valid !== 1'b0)
            fail($sformatf("planner port open at a %s clk_core edge while rst_core_n is low (plan_in_ready %b, plan_out_valid %b)",
                           clock_edge, plan_in_ready, plan_out_valid));
    endtask

    task automatic register_port_closed(input string clock_edge);
        checks++;
        if ({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid} !== 5'b0)
            fail($sformatf("register port open at a %s axil_clk edge while axil_rst_n is low (awready %b, wready %b, arready %b, bvalid %b, rvalid %b)",
                           clock_edge, axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
    endtask

    task automatic pixel_port_closed(input string clock_edge, input string reason);
        checks++;
        if (pix_tready !== 1'b0)
            fail($sformatf("pix_tready %b at a %s pix_clk edge %s", pix_tready, clock_edge, reason));
    endtask

    always @(posedge clk_core) begin
        if (!rst_core_n)
            core_port_closed("rising");
        else if (judge_known && $isunknown({plan_in_ready, plan_out_valid}))
            fail("a planner control output is unknown");
        if (judge_known && {mbist_done, mbist_fail} !== 2'b00)
            fail($sformatf("mbist_done %b, mbist_fail %b without memory BIST", mbist_done, mbist_fail));
    end

    always @(negedge clk_core)
        if (judge_falling)
            core_port_closed("falling");

    always @(posedge axil_clk) begin
        if (!axil_rst_n)
            register_port_closed("rising");
        else if (judge_known && $isunknown({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid}))
            fail("a register port control output is unknown");
        if (judge_known && irq !== 1'b0)
            fail($sformatf("irq %b with every interrupt disabled", irq));
    end

    always @(negedge axil_clk)
        if (judge_falling)
            register_port_closed("falling");

    always @(negedge pix_clk)
        if (judge_falling)
            pixel_port_closed("falling", "while every reset pin is low");

    // PIXEL SOURCE
    // Beats are offered in every cycle from the start, a frame of 128 lines of 32 beats, and a new
    // frame begins after a pixel or core reset.
    bit pixel_expect_open;                  // every offered beat must be taken
    bit pixel_taken;
    bit pixel_restart;
    int pixel_line;
    int pixel_beat;
    int beats_accepted;

    task automatic drive_beat();
        pix_tvalid = 1'b1;
        pix_tdata  = {8'(pixel_line), 8'(pixel_beat), 8'(pixel_line + pixel_beat), 8'hA5};
        pix_tuser  = pixel_line == 0 && pixel_beat == 0;
        pix_tlast  = pixel_beat == 31;
    endtask

    always @(posedge pix_clk) begin
        core_low_pixel_edges = rst_core_n ? 0 : core_low_pixel_edges + 1;
        if (!pix_rst_n)
            pixel_port_closed("rising", "while pix_rst_n is low");
        else if (core_low_pixel_edges >= CORE_CLOSE_EDGES)
            pixel_port_closed("rising", $sformatf("%0d edges after rst_core_n fell", core_low_pixel_edges));
        else if (pixel_expect_open) begin
            checks++;
            if (pix_tready !== 1'b1)
                fail($sformatf("beat refused (pix_tready %b) while every domain is out of reset", pix_tready));
        end
        pixel_taken = pix_tvalid && pix_tready === 1'b1;
        pixel_restart = !pix_rst_n || !rst_core_n;
        if (pixel_taken)
            beats_accepted++;
    end

    always @(negedge pix_clk) begin
        if (pixel_restart) begin
            pixel_line = 0;
            pixel_beat = 0;
        end else if (pixel_taken) begin
            pixel_beat = (pixel_beat + 1) % 32;
            if (pixel_beat == 0)
                pixel_line = (pixel_line + 1) % 128;
        end
        drive_beat();
    end

    // Returns once pix_tready is high at a rising edge, counting the edges from the call.
    task automatic wait_pixel_open(input string after);
        int edges;
        edges = 0;
        do begin
            @(posedge pix_clk);
            edges++;
        end while (pix_tready !== 1'b1 && edges < PIXEL_OPEN_EDGES);
        checks++;
        if (pix_tready !== 1'b1)
            fail($sformatf("pix_tready still low %0d pix_clk edges after %s", edges, after));
        else
            note($sformatf("pix_tready high at pix_clk edge %0d after %s", edges, after));
    endtask

    task automatic expect_pixel_flow(input int beats);
        int first;
        @(negedge pix_clk);
        first = beats_accepted;
        pixel_expect_open = 1'b1;
        repeat (beats)
            @(posedge pix_clk);
        @(negedge pix_clk);
        check(beats_accepted - first == beats,
              $sformatf("%0d of %0d beats offered were taken", beats_accepted - first, beats));
    endtask

    // PLANNER
    // The planner offers offsets in every cycle and is always ready. Tracking is off, so every
    // offset must come back unchanged and in order. A core reset drops the offsets in flight.
    logic [47:0] offsets_expected[$];
    bit          offset_taken;
    int          offset_number;
    int          offsets_returned;

    function automatic logic [47:0] offset_value(input int number);
        return {16'(number * 3), 16'(-number), 16'(number)};
    endfunction

    always @(posedge clk_core) begin
        if (!rst_core_n)
            offsets_expected.delete();
        if (plan_out_valid === 1'b1 && plan_out_ready) begin
            checks++;
            if (offsets_expected.size() == 0)
                fail($sformatf("plan_out carries %h, which was never sent", plan_out_data));
            else if (plan_out_data !== offsets_expected[0])
                fail($sformatf("plan_out carries %h, expected %h", plan_out_data, offsets_expected[0]));
            if (offsets_expected.size() != 0)
                void'(offsets_expected.pop_front());
            offsets_returned++;
        end
        offset_taken = plan_in_valid && plan_in_ready === 1'b1;
        if (offset_taken)
            offsets_expected.push_back(plan_in_data);
    end

    always @(negedge clk_core) begin
        if (offset_taken) begin
            offset_number++;
            plan_in_data = offset_value(offset_number);
        end
    end

    // REGISTER PORT
    realtime read_accept_time;

    task automatic register_read(input logic [11:0] address, input int accept_edges, output logic [31:0] value);
        int edges;
        value = 'x;
        wait_register_drive();
        axil_araddr  = address;
        axil_arvalid = 1'b1;
        edges = 0;
        do begin
            @(posedge axil_clk);
            edges++;
        end while (axil_arready !== 1'b1 && edges < accept_edges);
        read_accept_time = $realtime;
        checks++;
        if (axil_arready !== 1'b1) begin
            fail($sformatf("read of %h not accepted within %0d axil_clk edges", address, accept_edges));
            wait_register_drive();
            axil_arvalid = 1'b0;
            return;
        end
        wait_register_drive();
        axil_arvalid = 1'b0;
        edges = 0;
        do begin
            @(posedge axil_clk);
            edges++;
        end while (axil_rvalid !== 1'b1 && edges < RESPONSE_EDGES);
        checks++;
        if (axil_rvalid !== 1'b1)
            fail($sformatf("no read response for %h within %0d axil_clk edges", address, RESPONSE_EDGES));
        else if (axil_rresp !== 2'b00)
            fail($sformatf("read of %h answered with response %b", address, axil_rresp));
        else
            value = axil_rdata;
    endtask

    task automatic register_write(input logic [11:0] address, input logic [31:0] value, input int accept_edges);
        bit address_taken;
        bit data_taken;
        int edges;
        wait_register_drive();
        axil_awaddr  = address;
        axil_awvalid = 1'b1;
        axil_wdata   = value;
        axil_wstrb   = 4'hF;
        axil_wvalid  = 1'b1;
        address_taken = 1'b0;
        data_taken = 1'b0;
        edges = 0;
        while (!(address_taken && data_taken) && edges < accept_edges) begin
            @(posedge axil_clk);
            edges++;
            if (axil_awvalid && axil_awready === 1'b1)
                address_taken = 1'b1;
            if (axil_wvalid && axil_wready === 1'b1)
                data_taken = 1'b1;
            if (address_taken || data_taken) begin
                wait_register_drive();
                axil_awvalid = !address_taken;
                axil_wvalid  = !data_taken;
            end
        end
        checks++;
        if (!(address_taken && data_taken)) begin
            fail($sformatf("write of %h not accepted within %0d axil_clk edges (address %0b, data %0b)",
                           address, accept_edges, address_taken, data_taken));
            wait_register_drive();
            axil_awvalid = 1'b0;
            axil_wvalid  = 1'b0;
            return;
        end
        edges = 0;
        do begin
            @(posedge axil_clk);
            edges++;
        end while (axil_bvalid !== 1'b1 && edges < RESPONSE_EDGES);
        checks++;
        if (axil_bvalid !== 1'b1)
            fail($sformatf("no write response for %h within %0d axil_clk edges", address, RESPONSE_EDGES));
        else if (axil_bresp !== 2'b00)
            fail($sformatf("write of %h answered with response %b", address, axil_bresp));
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        register_read(address, RESPONSE_EDGES, value);
        check(value === expected, $sformatf("%s reads %h, expected %h", what, value, expected));
    endtask

    // PARALLEL STEPS
    // Steps that run side by side are started with join_none and waited for by their done flags:
    // the sign-off's simulator splits a long initial block into functions and loses a blocking
    // join's state across them.
    bit          step_done [3];
    logic [31:0] id_value;
    realtime     axil_release_time;
    realtime     release_time;

    task automatic wait_steps(input int count);
        wait (step_done[0] && (count < 2 || step_done[1]) && (count < 3 || step_done[2]));
    endtask

    // ALL DOMAINS
    // A read of the ID is offered while the register domain is in reset and must be taken at the
    // first axil_clk edge after its pin rises. Each pin rises on its own clock's drive edge.
    bit          release_done [3];

    task automatic release_all_pins();
        release_done = '{default: 1'b0};
        fork
            begin
                wait_core_drive();
                rst_core_n = 1'b1;
                @(posedge clk_core);
                check(plan_in_ready === 1'b1,
                      $sformatf("plan_in_ready %b at the first clk_core edge after rst_core_n rose", plan_in_ready));
                release_done[0] = 1'b1;
            end
            begin
                wait_register_drive();
                axil_rst_n = 1'b1;
                axil_release_time = $realtime;
                release_done[1] = 1'b1;
            end
            begin
                wait_pixel_drive();
                pix_rst_n = 1'b1;
                release_done[2] = 1'b1;
            end
        join_none
        wait (release_done[0] && release_done[1] && release_done[2]);
    endtask

    task automatic case_all_resets();
        int          offsets_before;

        case_name = "all pins low";
        step_done = '{default: 1'b0};
        fork
            begin
                repeat (2)
                    @(posedge axil_clk);
                register_read(REG_ID, 2 * ALL_LOW_EDGES, id_value);
                step_done[0] = 1'b1;
            end
            begin
                @(posedge pix_clk);
                judge_falling = 1'b1;
                repeat (ALL_LOW_EDGES)
                    @(posedge pix_clk);
                judge_falling = 1'b0;
                check(beats_accepted == 0, $sformatf("%0d beats taken while every domain was in reset", beats_accepted));
                check(offset_number == 0, $sformatf("%0d offsets taken while the core was in reset", offset_number));
                note($sformatf("%0d rising pix_clk edges with every reset pin low", ALL_LOW_EDGES));

                case_name = "all pins released";
                release_all_pins();
                judge_known = 1'b1;
                wait_pixel_open("the last reset pin rose");
                step_done[1] = 1'b1;
            end
        join_none
        wait_steps(2);

        check(id_value === ID_VALUE, $sformatf("ID reads %h, expected %h", id_value, ID_VALUE));
        check(read_accept_time - axil_release_time < 2.0 * period_ns,
              $sformatf("ID read taken %0.1f ns after axil_rst_n rose, later than the first axil_clk edge",
                        read_accept_time - axil_release_time));

        offsets_before = offsets_returned;
        expect_pixel_flow(FIRST_FLOW_BEATS);
        check(offsets_returned > offsets_before, "no offset came back through the planner port");
        expect_register(REG_ID, ID_VALUE, "ID");
        expect_register(REG_GAIN_X, GAIN_RESET, "GAIN_X after reset");
        register_write(REG_GAIN_X, GAIN_X_VALUE, RESPONSE_EDGES);
        expect_register(REG_GAIN_X, GAIN_X_VALUE, "GAIN_X after a write");
        note($sformatf("%0d beats taken, %0d offsets returned", beats_accepted, offsets_returned));
    endtask

    // PIXEL RESET
    task automatic case_pixel_reset();
        int offsets_before;

        case_name = "pix_rst_n low";
        offsets_before = offsets_returned;
        wait_pixel_drive();
        pixel_expect_open = 1'b0;
        pix_rst_n = 1'b0;
        step_done = '{default: 1'b0};
        fork
            begin
                repeat (PIXEL_HOLD_EDGES)
                    @(posedge pix_clk);
                step_done[0] = 1'b1;
            end
            begin
                expect_register(REG_ID, ID_VALUE, "ID during a pixel reset");
                step_done[1] = 1'b1;
            end
        join_none
        wait_steps(2);
        check(offsets_returned > offsets_before, "the planner port stopped during a pixel reset");

        wait_pixel_drive();
        pix_rst_n = 1'b1;
        wait_pixel_open("pix_rst_n rose");
        expect_pixel_flow(FLOW_BEATS);
    endtask

    // REGISTER RESET
    // A read and a write are offered while the register domain is in reset. Both must wait for the
    // release, and the register written before the reset must return to its reset value.
    task automatic case_register_reset();
        int          offsets_before;
        int          beats_before;

        case_name = "axil_rst_n low";
        offsets_before = offsets_returned;
        beats_before = beats_accepted;
        wait_register_drive();
        axil_rst_n = 1'b0;
        step_done = '{default: 1'b0};
        fork
            begin
                repeat (2)
                    @(posedge axil_clk);
                register_read(REG_ID, AXIL_HOLD_EDGES + 2, id_value);
                step_done[0] = 1'b1;
            end
            begin
                repeat (2)
                    @(posedge axil_clk);
                register_write(REG_GAIN_Y, GAIN_Y_VALUE, AXIL_HOLD_EDGES + 2);
                step_done[1] = 1'b1;
            end
            begin
                repeat (AXIL_HOLD_EDGES)
                    @(posedge axil_clk);
                wait_register_drive();
                axil_rst_n = 1'b1;
                release_time = $realtime;
                step_done[2] = 1'b1;
            end
        join_none
        wait_steps(3);
        check(offsets_returned > offsets_before, "the planner port stopped during a register reset");
        check(beats_accepted > beats_before, "the pixel port stopped during a register reset");

        check(id_value === ID_VALUE, $sformatf("ID read across the reset returns %h, expected %h", id_value, ID_VALUE));
        check(read_accept_time - release_time < 2.0 * period_ns,
              $sformatf("ID read taken %0.1f ns after axil_rst_n rose, later than the first axil_clk edge",
                        read_accept_time - release_time));
        expect_register(REG_GAIN_X, GAIN_RESET, "GAIN_X after a register reset");
        expect_register(REG_GAIN_Y, GAIN_Y_VALUE, "GAIN_Y written across the reset");
    endtask

    // CORE RESET
    task automatic case_core_reset();
        int offsets_before;

        case_name = "rst_core_n low";
        wait_core_drive();
        pixel_expect_open = 1'b0;
        rst_core_n = 1'b0;
        step_done = '{default: 1'b0};
        fork
            begin
                repeat (CORE_HOLD_EDGES)
                    @(posedge clk_core);
                step_done[0] = 1'b1;
            end
            begin
                expect_register(REG_GAIN_Y, GAIN_Y_VALUE, "GAIN_Y during a core reset");
                step_done[1] = 1'b1;
            end
        join_none
        wait_steps(2);

        offsets_before = offsets_returned;
        wait_core_drive();
        rst_core_n = 1'b1;
        @(posedge clk_core);
        check(plan_in_ready === 1'b1,
              $sformatf("plan_in_ready %b at the first clk_core edge after rst_core_n rose", plan_in_ready));
        wait_pixel_open("rst_core_n rose");
        expect_pixel_flow(FLOW_BEATS);
        check(offsets_returned > offsets_before, "no offset came back after the core reset");
        expect_register(REG_GAIN_Y, GAIN_Y_VALUE, "GAIN_Y after a core reset");
    endtask

    // RUN
    initial begin
        case_name = "start";
        errors = 0;
        checks = 0;
        judge_falling = 1'b0;
        judge_known = 1'b0;
        pixel_expect_open = 1'b0;
        pixel_taken = 1'b0;
        pixel_restart = 1'b1;
        pixel_line = 0;
        pixel_beat = 0;
        beats_accepted = 0;
        core_low_pixel_edges = 0;
        offset_taken = 1'b0;
        offset_number = 0;
        offsets_returned = 0;

        test_mode = 1'b1;
        scan_en = 1'b0;
        scan_in = '0;
        mbist_en = 1'b0;
        drive_beat();
        plan_in_valid = 1'b1;
        plan_in_data = offset_value(0);
        plan_out_ready = 1'b1;
        axil_awvalid = 1'b0;
        axil_awaddr = '0;
        axil_wvalid = 1'b0;
        axil_wdata = '0;
        axil_wstrb = '0;
        axil_bready = 1'b1;
        axil_arvalid = 1'b0;
        axil_araddr = '0;
        axil_rready = 1'b1;

        // The reset pins leave X only after time zero, so the pixel side's asynchronous reset sees a
        // falling edge in whatever order the simulator starts its processes.
        #(1.0);
        rst_core_n = 1'b0;
        axil_rst_n = 1'b0;
        pix_rst_n = 1'b0;
        note($sformatf("test_mode high, clk_core period %0.3f ns", period_ns));

        case_all_resets();
        case_pixel_reset();
        case_register_reset();
        case_core_reset();

        case_name = "end";
        @(negedge clk_core);
        note($sformatf("%0d checks, %0d errors, %0d beats taken, %0d offsets returned",
                       checks, errors, beats_accepted, offsets_returned));
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("%0d errors", errors);
        end
        $finish;
    end

    // WATCHDOG
    initial begin : watchdog
        #(200.0e3);
        fail("watchdog: the run did not finish within 200 us of simulated time");
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
    end

endmodule
