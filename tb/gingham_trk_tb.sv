`timescale 1ns/1ps
/* verilator lint_off ZERODLY */
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off SYNCASYNCNET */

module gingham_trk_tb;

    // RECORD KINDS
    // Kept in step with tests/gen_cases.py, which writes the records from the reference model.
    localparam logic [7:0] KIND_STRIP       = 8'h01;
    localparam logic [7:0] KIND_CAPTURE     = 8'h02;
    localparam logic [7:0] KIND_STRIP_START = 8'h03;
    localparam logic [7:0] KIND_CORE_RESET  = 8'h04;
    localparam logic [7:0] KIND_MBIST       = 8'h06;
    localparam logic [7:0] KIND_END         = 8'hFF;

    localparam int MAX_IMAGES  = 16;
    localparam int MAX_RECORDS = 256;
    localparam int IMAGE_WORDS = 4096;

    // REGISTER MAP
    localparam logic [11:0] REG_ID           = 12'h000;
    localparam logic [11:0] REG_CTRL         = 12'h004;
    localparam logic [11:0] REG_CMD          = 12'h008;
    localparam logic [11:0] REG_STATUS       = 12'h00C;
    localparam logic [11:0] REG_IRQ_STATUS   = 12'h010;
    localparam logic [11:0] REG_IRQ_ENABLE   = 12'h014;
    localparam logic [11:0] REG_STRIP_COUNT  = 12'h018;
    localparam logic [11:0] REG_REJECT_COUNT = 12'h01C;
    localparam logic [11:0] REG_GAIN_X       = 12'h020;
    localparam logic [11:0] REG_GAIN_Y       = 12'h024;
    localparam logic [11:0] REG_GAIN_T       = 12'h028;
    localparam logic [11:0] REG_PEAK_MIN     = 12'h02C;
    localparam logic [11:0] REG_LAST_SHIFT   = 12'h030;
    localparam logic [11:0] REG_LAST_STRIP   = 12'h034;
    localparam logic [11:0] REG_CORR_XY      = 12'h038;
    localparam logic [11:0] REG_CORR_T       = 12'h03C;
    localparam logic [11:0] REG_MBIST        = 12'h040;

    localparam logic [31:0] STATUS_REF_VALID       = 32'h01;
    localparam logic [31:0] STATUS_CAPTURING       = 32'h02;
    localparam logic [31:0] STATUS_TRACKING        = 32'h04;
    localparam logic [31:0] STATUS_MBIST_ACTIVE    = 32'h08;
    localparam logic [31:0] STATUS_CAPTURE_PENDING = 32'h10;

    localparam logic [2:0] IRQ_STRIP_DONE     = 3'b001;
    localparam logic [2:0] IRQ_STRIP_REJECTED = 3'b010;
    localparam logic [2:0] IRQ_CAPTURE_DONE   = 3'b100;

    // A strip takes about 35,000 cycles with two units and twice that with one, so the waits allow
    // one unit with margin.
    localparam longint STRIP_TIMEOUT   = 160000;
    localparam longint CAPTURE_TIMEOUT = 60000;
    localparam longint MBIST_TIMEOUT   = 400000;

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
    logic [7:0]  scan_out;                  // chains exist only in the netlist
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
    string test_name;
    int    errors;
    int    checks;

    function automatic string stamp();
        return $sformatf("[%0.1f ns]", $realtime);
    endfunction

    task automatic note(input string text);
        $display("%s %s", stamp(), text);
    endtask

    task automatic fail(input string text);
        errors++;
        $display("%s ERROR %s", stamp(), text);
        if (errors == 40) begin
            $display("BENCH FAIL");
            $error("stopped after %0d errors in +test=%s", errors, test_name);
            $finish;
        end
    endtask

    task automatic check(input bit condition, input string text);
        checks++;
        if (!condition)
            fail(text);
    endtask

    // CLOCKS
    // axil_clk is clk_core divided by two here, with its rising edges on every other clk_core rising edge.
    // The bench samples the ports in always blocks on the rising edges, before the block's registers
    // move, and drives its inputs on the falling edges, where nothing in the block acts. So no
    // simulator's ordering within one time step can change what a transfer carries.
    real             period_ns;
    real             pix_period_ns;
    longint unsigned core_cycle;
    longint unsigned axil_cycle;
    realtime         core_rise_time;
    realtime         axil_rise_time;
    realtime         axil_fall_time;
    realtime         pix_rise_time;
    realtime         pix_fall_time;

    initial begin
        real high_ns;
        period_ns = 9.433;
        void'($value$plusargs("period_ns=%f", period_ns));
        high_ns = $floor(period_ns * 500.0) / 1000.0;
        core_cycle = 0;
        axil_cycle = 0;
        core_rise_time = 0.0;
        axil_rise_time = 0.0;
        axil_fall_time = 0.0;
        clk_core = 1'b0;
        axil_clk = 1'b0;
        forever begin
            #(period_ns - high_ns);
            core_cycle++;
            core_rise_time = $realtime;
            if (core_cycle % 2 == 1) begin
                axil_cycle++;
                axil_rise_time = $realtime;
                axil_clk = 1'b1;
            end else begin
                axil_fall_time = $realtime;
                axil_clk = 1'b0;
            end
            clk_core = 1'b1;
            #(high_ns);
            clk_core = 1'b0;
        end
    end

    // The pixel clock starts at an unrelated phase, so its edges walk across the core clock.
    initial begin
        pix_period_ns = 20.0;
        pix_rise_time = 0.0;
        pix_fall_time = 0.0;
        pix_clk = 1'b0;
        #(3.1416);
        forever begin
            pix_rise_time = $realtime;
            pix_clk = 1'b1;
            #(pix_period_ns / 2.0);
            pix_fall_time = $realtime;
            pix_clk = 1'b0;
            #(pix_period_ns / 2.0);
        end
    end

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    task automatic wait_axil(input int cycles);
        repeat (cycles) @(posedge axil_clk);
    endtask

    // Pseudo-random numbers of the bench's own, so runs repeat whatever the simulator's seed
    function automatic int unsigned next_random(inout int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    // CASE DATA
    logic [31:0]  image_mem [0:MAX_IMAGES*IMAGE_WORDS-1];
    logic [127:0] record_mem [0:MAX_RECORDS-1];
    logic [47:0]  effective_seq [0:MAX_RECORDS];
    longint       first_seen [0:MAX_RECORDS];
    longint       record_last_pixel [0:MAX_RECORDS];
    int           records_done;        // records whose event has been seen
    int           record_count;

    function automatic logic [7:0] rec_kind(input int i);
        return record_mem[i][127:120];
    endfunction

    function automatic int rec_strip(input int i);
        return int'(record_mem[i][115:112]);
    endfunction

    function automatic logic [7:0] rec_flags(input int i);
        return record_mem[i][111:104];
    endfunction

    function automatic logic [7:0] rec_history(input int i);
        return record_mem[i][103:96];
    endfunction

    function automatic logic [31:0] rec_shift(input int i);
        return {record_mem[i][79:64], record_mem[i][95:80]};    // LAST_SHIFT layout: sy, sx
    endfunction

    function automatic logic [47:0] rec_correction(input int i);
        return {record_mem[i][31:16], record_mem[i][47:32], record_mem[i][63:48]};   // t, y, x
    endfunction

    task automatic load_cases();
        string frames_file;
        string expect_file;
        for (int i = 0; i < MAX_RECORDS; i++)
            record_mem[i] = '0;
        frames_file = $sformatf("tests/cases/%s_frames.hex", test_name);
        expect_file = $sformatf("tests/cases/%s_expect.hex", test_name);
        $readmemh(frames_file, image_mem);
        $readmemh(expect_file, record_mem);
        record_count = 0;
        while (record_count < MAX_RECORDS && rec_kind(record_count) != KIND_END) begin
            if (record_mem[record_count][15:0] != 16'(record_count) || rec_kind(record_count) == 8'h00) begin
                fail($sformatf("case file %s is damaged at record %0d", expect_file, record_count));
                stop_run();
            end
            record_count++;
        end
        if (record_count == MAX_RECORDS) begin
            fail($sformatf("case file %s has no end record", expect_file));
            stop_run();
        end
        effective_seq[0] = '0;
        for (int i = 0; i < record_count; i++)
            effective_seq[i + 1] = rec_flags(i)[1] ? rec_correction(i) : 48'd0;
        for (int i = 0; i <= MAX_RECORDS; i++) begin
            first_seen[i] = -1;
            record_last_pixel[i] = -1;
        end
        records_done = 0;
        note($sformatf("loaded %s and %s: %0d records", frames_file, expect_file, record_count));
    endtask

    // RESET SHADOWS
    // Two-flop copies of the block's reset synchronizers. A shadow that is low before an edge means
    // the domain's logic was in reset in the cycle that ends there, so its ports must refuse that edge.
    logic    core_sync1;
    logic    core_sync2;
    logic    axil_sync1;
    logic    axil_sync2;
    logic    pix_sync1;
    logic    pix_sync2;
    logic    mbist_sync1;
    logic    mbist_sync2;
    bit      judge_core;
    bit      judge_axil;
    bit      judge_pix;
    realtime core_reset_since;
    realtime mbist_rise_time;
    realtime pix_rst_fall_time;
    int      axil_reset_edges;             // edges seen in reset, for irq
    int      mbist_low_edges;

    always @(posedge clk_core) begin
        if (core_sync2 && !core_sync1)
            core_reset_since = $realtime;
        core_sync1 <= rst_core_n;
        core_sync2 <= core_sync1;
        mbist_sync1 <= mbist_en;
        mbist_sync2 <= mbist_sync1;
    end

    always @(posedge axil_clk) begin
        axil_sync1 <= axil_rst_n;
        axil_sync2 <= axil_sync1;
    end

    always @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            pix_sync1 <= 1'b0;
            pix_sync2 <= 1'b0;
        end else begin
            pix_sync1 <= 1'b1;
            pix_sync2 <= pix_sync1;
        end
    end

    always @(negedge pix_rst_n)
        pix_rst_fall_time = $realtime;

    always @(posedge mbist_en)
        mbist_rise_time = $realtime;

    // OUTPUT EDGES
    // Outputs change only at a rising edge of their own clock. The register and pixel ports may also
    // follow the bench's inputs, which change on falling edges, and pix_tready drops when pix_rst_n
    // asserts.
    always @(plan_out_valid, plan_out_data, plan_in_ready, mbist_done, mbist_fail)
        if (judge_core && $realtime != core_rise_time)
            fail("a clk_core output changed between clk_core edges");

    always @(axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rdata, axil_rresp, irq)
        if (judge_axil && $realtime != axil_rise_time && $realtime != axil_fall_time)
            fail("an axil_clk output changed between axil_clk edges");

    always @(pix_tready)
        if (judge_pix && $realtime != pix_rise_time && $realtime != pix_fall_time && $realtime != pix_rst_fall_time)
            fail("pix_tready changed between pix_clk edges");

    // PORT RULES
    // The planner ports close within five clk_core cycles of a rise of mbist_en, and from then on,
    // while it stays high, plan_in_ready is low and plan_out holds at most the offset that was
    // offered before, until it is taken. An offer is never withdrawn or changed before it is taken,
    // but by a core reset.
    bit          plan_out_waiting;          // offered and not taken at the last edge
    logic [47:0] plan_out_held;
    realtime     last_core_edge;
    int          bist_offers_taken;         // offers taken while the ports were closed

    always @(posedge clk_core) begin
        bit closed;
        bit closed_before;
        closed = mbist_en && $realtime > mbist_rise_time + 5.0 * period_ns;
        closed_before = closed && last_core_edge > mbist_rise_time + 5.0 * period_ns;
        if (judge_core) begin
            if ($isunknown({plan_in_ready, plan_out_valid, mbist_done, mbist_fail}))
                fail("a clk_core control output is unknown");
            if (!core_sync2 && (plan_in_ready || plan_out_valid))
                fail($sformatf("planner port active while the core is in reset (plan_in_ready %0b, plan_out_valid %0b)",
                               plan_in_ready, plan_out_valid));
            if (core_sync2 && plan_out_waiting && (!plan_out_valid || plan_out_data != plan_out_held))
                fail($sformatf("plan_out offer %h withdrawn or changed before it was taken (plan_out_valid %0b, data %h)",
                               plan_out_held, plan_out_valid, plan_out_data));
            if (closed && plan_in_ready)
                fail("plan_in_ready high during memory BIST");
            if (closed_before && plan_out_valid && !plan_out_waiting)
                fail($sformatf("new plan_out offer %h during memory BIST", plan_out_data));
            if (closed && plan_out_valid && plan_out_ready)
                bist_offers_taken++;
            if (mbist_low_edges > 3 && (mbist_done || mbist_fail))
                fail("mbist_done or mbist_fail high without mbist_en");
        end
        plan_out_waiting = judge_core && core_sync2 && plan_out_valid && !plan_out_ready;
        plan_out_held = plan_out_data;
        last_core_edge = $realtime;
        mbist_low_edges = mbist_sync2 ? 0 : mbist_low_edges + 1;
    end

    always @(posedge axil_clk) begin
        if (judge_axil) begin
            if ($isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid, irq}))
                fail("an axil_clk control output is unknown");
            if (!axil_sync2 && (axil_awready || axil_wready || axil_bvalid || axil_arready || axil_rvalid))
                fail($sformatf("register port active while the register domain is in reset (ready %b%b%b, valid %b%b)",
                               axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
            if (axil_reset_edges >= 1 && !axil_sync2 && irq)
                fail("irq high while the register domain is in reset");
        end
        axil_reset_edges = axil_sync2 ? 0 : axil_reset_edges + 1;
    end

    always @(posedge pix_clk) begin
        if (judge_pix) begin
            if ($isunknown(pix_tready))
                fail("pix_tready is unknown");
            if ((!pix_rst_n || !pix_sync2) && pix_tready)
                fail("pix_tready high while the pixel side is in reset");
            if (!core_sync2 && $realtime > core_reset_since + 4.0 * pix_period_ns && pix_tready)
                fail("pix_tready high while the core is in reset");
        end
    end

    // PIXEL PORT AT BIST ENTRY
    // The hold passes two synchronizers, on clk_core and then on pix_clk, so the pixel port is judged
    // in rising pix_clk edges after each rise of mbist_en: a beat may be taken at the first four and
    // never from the fifth on while mbist_en stays high. Each rise reports pix_tready at its first
    // five edges.
`ifdef PIXEL_CLOSE_TIGHT
    localparam int PIXEL_OPEN_EDGES = 3;    // one edge short of the interface, for make bench-faults
`else
    localparam int PIXEL_OPEN_EDGES = 4;
`endif
    localparam int PIXEL_REPORT_EDGES = 5;
    realtime pixel_counted_rise;
    real     mbist_rise_core_phase;
    real     mbist_rise_pix_phase;
    int      pixel_edges;                   // rising pix_clk edges since mbist_en rose
    int      pixel_last_open;               // the last of them with pix_tready high
    string   pixel_trace;

    always @(posedge mbist_en) begin
        mbist_rise_core_phase = ($realtime - core_rise_time) / period_ns;
        mbist_rise_pix_phase = ($realtime - pix_rise_time) / pix_period_ns;
    end

    always @(posedge pix_clk) begin
        if (mbist_en && $realtime > mbist_rise_time) begin
            if (pixel_counted_rise != mbist_rise_time) begin
                pixel_counted_rise = mbist_rise_time;
                pixel_edges = 0;
                pixel_last_open = 0;
                pixel_trace = "";
            end
            pixel_edges++;
            if (pix_tready === 1'b1)
                pixel_last_open = pixel_edges;
            if (pixel_edges <= PIXEL_REPORT_EDGES)
                pixel_trace = {pixel_trace, pix_tready === 1'b1 ? "1" : "0"};
            if (pixel_edges == PIXEL_REPORT_EDGES)
                note($sformatf("mbist_en rose at %0.1f ns (clk_core phase %0.2f, pix_clk phase %0.2f): pix_tready %s at edges 1 to %0d, last high at edge %0d",
                               mbist_rise_time, mbist_rise_core_phase, mbist_rise_pix_phase, pixel_trace,
                               PIXEL_REPORT_EDGES, pixel_last_open));
            if (judge_pix && pixel_edges > PIXEL_OPEN_EDGES && pix_tready)
                fail($sformatf("pix_tready high at pix_clk edge %0d after mbist_en rose, %0.2f clk_core cycles after it",
                               pixel_edges, ($realtime - mbist_rise_time) / period_ns));
        end
    end

    // PIXEL SOURCE
    typedef struct {
        int image;
        int first_line;
        int lines;
        int broken_line;      // line sent with a wrong tlast, or -1
        int broken_beats;     // its beats: 32 without tlast, fewer with tlast on the last
    } pixel_job_t;

    pixel_job_t      pixel_jobs[$];
    pixel_job_t      pixel_job;
    bit              pixel_active;
    bit              pixel_offered;
    bit              pixel_accepted;             // the beat offered was taken at the last edge
    int              pixel_line;
    int              pixel_beat;
    int              pixel_gap_percent;
    int unsigned     pixel_random;
    int              jobs_queued;
    int              jobs_done;
    int              strips_in;                  // strips whose last beat was accepted
    longint          strip_last_cycle [0:7];     // core cycle of the last accepted beat of strip k

    always @(posedge pix_clk) begin
        if (pixel_offered && pix_tvalid && pix_tready && pix_rst_n) begin
            pixel_accepted = 1'b1;
            if (pixel_beat == 31 && pixel_line % 16 == 15) begin
                strip_last_cycle[pixel_line / 16] = longint'(core_cycle);
                strips_in++;
            end
        end
    end

    initial begin : pixel_source
        int word;
        forever begin
            @(negedge pix_clk);
            if (!pix_rst_n) begin
                pix_tvalid = 1'b0;
                pixel_offered = 1'b0;
                pixel_accepted = 1'b0;
                continue;
            end
            if (pixel_accepted) begin
                pixel_accepted = 1'b0;
                pixel_offered = 1'b0;
                pixel_beat++;
                if (pixel_beat == (pixel_line == pixel_job.broken_line ? pixel_job.broken_beats : 32)) begin
                    pixel_beat = 0;
                    pixel_line++;
                    if (pixel_line == pixel_job.first_line + pixel_job.lines) begin
                        pixel_active = 1'b0;
                        jobs_done++;
                    end
                end
            end
            if (!pixel_offered) begin
                if (!pixel_active && pixel_jobs.size() > 0) begin
                    pixel_job = pixel_jobs.pop_front();
                    pixel_active = 1'b1;
                    pixel_line = pixel_job.first_line;
                    pixel_beat = 0;
                end
                if (pixel_active && int'(next_random(pixel_random) % 100) >= pixel_gap_percent) begin
                    word = pixel_job.image * IMAGE_WORDS + pixel_line * 32 + pixel_beat;
                    pix_tdata = image_mem[word];
                    pix_tuser = (pixel_line == 0 && pixel_beat == 0);
                    if (pixel_line == pixel_job.broken_line)
                        pix_tlast = (pixel_job.broken_beats < 32 && pixel_beat == pixel_job.broken_beats - 1);
                    else
                        pix_tlast = (pixel_beat == 31);
                    pix_tvalid = 1'b1;
                    pixel_offered = 1'b1;
                end else begin
                    pix_tvalid = 1'b0;
                end
            end
        end
    end

    task automatic send_lines(input int image, input int first_line, input int lines, input int broken_line = -1,
                              input int broken_beats = 32);
        pixel_job_t job;
        job.image = image;
        job.first_line = first_line;
        job.lines = lines;
        job.broken_line = broken_line;
        job.broken_beats = broken_beats;
        pixel_jobs.push_back(job);
        jobs_queued++;
    endtask

    task automatic send_frame(input int image);
        send_lines(image, 0, 128);
    endtask

    task automatic wait_pixels_sent(input longint timeout_cycles);
        longint start;
        start = longint'(core_cycle);
        while (jobs_done < jobs_queued && longint'(core_cycle) - start < timeout_cycles)
            @(posedge clk_core);
        if (jobs_done < jobs_queued) begin
            fail($sformatf("the pixel stream was held: %0d of %0d jobs sent after %0d cycles",
                           jobs_done, jobs_queued, timeout_cycles));
            stop_run();
        end
    endtask

    // Waits until the last job queued has sent the given number of lines, or has ended.
    task automatic wait_lines_sent(input int lines);
        longint start;
        start = longint'(core_cycle);
        while (jobs_done < jobs_queued && !(jobs_done == jobs_queued - 1 && pixel_active && pixel_line >= lines)
               && longint'(core_cycle) - start < STRIP_TIMEOUT)
            @(posedge clk_core);
    endtask

    task automatic wait_strips_in(input int count);
        longint start;
        start = longint'(core_cycle);
        while (strips_in < count && longint'(core_cycle) - start < STRIP_TIMEOUT)
            @(posedge clk_core);
        if (strips_in < count) begin
            fail($sformatf("strip %0d was never accepted", count));
            stop_run();
        end
    endtask

    // The front end shares the pixel reset, so it drops its beat and its queue when the reset asserts.
    task automatic drop_pixel_jobs();
        pixel_jobs.delete();
        pixel_active = 1'b0;
        pixel_offered = 1'b0;
        pixel_accepted = 1'b0;
        jobs_done = jobs_queued;
    endtask

    // PLANNER
    logic [47:0] plan_in_queue[$];
    int          plan_offer_percent;
    int          plan_ready_mode;            // 0 always, 1 random, 2 long stretches, 3 never
    int          plan_stretch;
    int unsigned plan_random;
    int          plan_range;
    bit          plan_source_on;
    bit          plan_in_taken;              // plan_in transfer at the last edge
    int          plan_index;                 // index into effective_seq of the correction seen at plan_out
    longint      plan_in_count;
    longint      plan_out_count;

    function automatic logic [15:0] sat16(input int value);
        if (value > 32767)
            return 16'h7FFF;
        if (value < -32768)
            return 16'h8000;
        return 16'(value);
    endfunction

    function automatic logic [47:0] corrected(input logic [47:0] offsets, input logic [47:0] correction);
        logic [47:0] out;
        for (int f = 0; f < 3; f++)
            out[16*f +: 16] = sat16(int'($signed(offsets[16*f +: 16])) + int'($signed(correction[16*f +: 16])));
        return out;
    endfunction

    function automatic logic [15:0] random_field();
        int value;
        value = int'(next_random(plan_random) % 32'(2 * plan_range)) - plan_range;
        return 16'(value);
    endfunction

    // Each plan_out must carry its plan_in with the correction in force, which may move on to the
    // correction of the next record that the bench has not yet seen in the registers.
    task automatic check_plan_out(input logic [47:0] data);
        logic [47:0] offsets;
        int          limit;
        bit          found;
        if (plan_in_queue.size() == 0) begin
            fail($sformatf("plan_out transfer %h with no plan_in transfer behind it", data));
            return;
        end
        offsets = plan_in_queue.pop_front();
        // a strip start that changes tracking can follow the next record at once
        limit = records_done + 1 > record_count ? record_count : records_done + 1;
        while (limit < record_count && rec_kind(limit) == KIND_STRIP_START)
            limit++;
        found = 1'b0;
        for (int i = plan_index; i <= limit && !found; i++) begin
            if (data == corrected(offsets, effective_seq[i])) begin
                found = 1'b1;
                for (int j = plan_index + 1; j <= i; j++)
                    if (first_seen[j] < 0)
                        first_seen[j] = longint'(core_cycle);
                plan_index = i;
            end
        end
        if (!found)
            fail($sformatf("plan_out %h for plan_in %h: expected %h (correction %h)", data, offsets,
                           corrected(offsets, effective_seq[plan_index]), effective_seq[plan_index]));
        plan_out_count++;
    endtask

    always @(posedge clk_core) begin
        plan_in_taken = plan_in_valid && plan_in_ready;
        if (!core_sync2) begin
            plan_in_queue.delete();
        end else begin
            if (plan_out_valid && plan_out_ready)
                check_plan_out(plan_out_data);
            if (plan_in_taken) begin
                plan_in_queue.push_back(plan_in_data);
                plan_in_count++;
            end
        end
    end

    initial begin : planner
        forever begin
            @(negedge clk_core);
            if (!plan_in_valid || plan_in_taken) begin
                if (plan_source_on && int'(next_random(plan_random) % 100) < plan_offer_percent) begin
                    plan_in_valid = 1'b1;
                    plan_in_data = {random_field(), random_field(), random_field()};
                end else begin
                    plan_in_valid = 1'b0;
                end
            end
            case (plan_ready_mode)
                0: plan_out_ready = 1'b1;
                1: plan_out_ready = next_random(plan_random) % 100 < 60;
                3: plan_out_ready = 1'b0;
                default: begin
                    if (plan_stretch == 0) begin
                        plan_out_ready = !plan_out_ready;
                        plan_stretch = plan_out_ready ? 500 + int'(next_random(plan_random) % 3000)
                                                      : 2000 + int'(next_random(plan_random) % 9000);
                    end else begin
                        plan_stretch--;
                    end
                end
            endcase
        end
    end

    task automatic drain_planner();
        longint start;
        plan_source_on = 1'b0;
        plan_ready_mode = 0;
        start = longint'(core_cycle);
        while ((plan_in_valid || plan_in_queue.size() > 0) && longint'(core_cycle) - start < 200)
            @(posedge clk_core);
        check(plan_in_queue.size() == 0,
              $sformatf("%0d plan_in transfers never left as plan_out", plan_in_queue.size()));
        note($sformatf("planner: %0d plan_in and %0d plan_out transfers", plan_in_count, plan_out_count));
    endtask

    // REGISTER PORT SAMPLES
    bit          aw_taken;
    bit          w_taken;
    bit          ar_taken;
    bit          r_taken;
    bit          b_taken;
    bit          awready_seen;
    bit          wready_seen;
    logic [31:0] rdata_seen;
    logic [1:0]  rresp_seen;
    logic [1:0]  bresp_seen;

    // AXI4-LITE RULES
    bit          b_waiting;
    bit          r_waiting;
    logic [1:0]  b_held;
    logic [33:0] r_held;
    int          aw_open;
    int          w_open;
    int          ar_open;

    always @(posedge axil_clk) begin
        aw_taken = axil_awvalid && axil_awready;
        w_taken = axil_wvalid && axil_wready;
        ar_taken = axil_arvalid && axil_arready;
        r_taken = axil_rvalid && axil_rready;
        b_taken = axil_bvalid && axil_bready;
        awready_seen = axil_awready;
        wready_seen = axil_wready;
        rdata_seen = axil_rdata;
        rresp_seen = axil_rresp;
        bresp_seen = axil_bresp;
        if (!axil_sync2) begin
            b_waiting = 1'b0;
            r_waiting = 1'b0;
            aw_open = 0;
            w_open = 0;
            ar_open = 0;
        end else if (judge_axil) begin
            if (b_waiting && (!axil_bvalid || axil_bresp != b_held))
                fail("bvalid or bresp changed before bready");
            if (r_waiting && (!axil_rvalid || {axil_rresp, axil_rdata} != r_held))
                fail("rvalid, rdata or rresp changed before rready");
            if (aw_taken)
                aw_open++;
            if (w_taken)
                w_open++;
            if (ar_taken)
                ar_open++;
            if (b_taken) begin
                if (aw_open == 0 || w_open == 0)
                    fail("write response without address and data");
                aw_open--;
                w_open--;
            end
            if (r_taken) begin
                if (ar_open == 0)
                    fail("read data without a read address");
                ar_open--;
            end
            b_waiting = axil_bvalid && !axil_bready;
            r_waiting = axil_rvalid && !axil_rready;
            b_held = axil_bresp;
            r_held = {axil_rresp, axil_rdata};
        end
    end

    // REGISTER PORT MASTER
    // One process drives the port and serves the requests of every other process in order. Verilator
    // copies a task into each place that calls it, so the transfer itself is written only here.
    // Processes hand work over through events, because Verilator tests a wait on an expression at
    // every time step.
    typedef struct {
        bit          write;
        logic [11:0] addr;
        logic [31:0] data;
        logic [3:0]  strobes;
        int          aw_delay;
        int          w_delay;
        int          b_delay;
        int          r_delay;
    } axi_request_t;

    event         axi_request_event;
    event         axi_done_event;
    axi_request_t axi_requests[$];
    logic [31:0]  axi_results[int];
    int           axi_issued;
    int           axi_completed;
    bit           axi_raw;                   // a test drives the port itself
    int           axi_epoch;                 // counts register resets; a change cancels the transfer in flight
    int           strip_count;               // expected STRIP_COUNT
    int           reject_count;              // expected REJECT_COUNT
    logic [2:0]   irq_enable;                // IRQ_ENABLE as written
    bit           enable_written;            // CTRL.ENABLE as written
    longint       aw_handshake_cycle;
    longint       w_handshake_cycle;

    task automatic axi_drop();
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_arvalid = 1'b0;
        axil_bready = 1'b0;
        axil_rready = 1'b0;
    endtask

    initial begin : axi_master
        axi_request_t request;
        logic [31:0]  result;
        int           epoch;
        int           cycle;
        bit           done;
        forever begin
            while (axi_requests.size() == 0 || axi_raw)
                @(axi_request_event);
            while (!axil_rst_n)
                @(posedge axil_clk);
            request = axi_requests.pop_front();
            epoch = axi_epoch;
            result = '0;
            cycle = 0;
            done = 1'b0;
            @(negedge axil_clk);
            if (request.write) begin
                // address and data each wait their own number of cycles, so either order can be tried
                while (!done && epoch == axi_epoch) begin
                    if (cycle == request.aw_delay) begin
                        axil_awaddr = request.addr;
                        axil_awvalid = 1'b1;
                    end
                    if (cycle == request.w_delay) begin
                        axil_wdata = request.data;
                        axil_wstrb = request.strobes;
                        axil_wvalid = 1'b1;
                    end
                    if (cycle == request.b_delay)
                        axil_bready = 1'b1;
                    @(negedge axil_clk);
                    cycle++;
                    if (aw_taken) begin
                        aw_handshake_cycle = longint'(axil_cycle);
                        axil_awvalid = 1'b0;
                    end
                    if (w_taken) begin
                        w_handshake_cycle = longint'(axil_cycle);
                        axil_wvalid = 1'b0;
                    end
                    if (b_taken) begin
                        done = 1'b1;
                        check(bresp_seen == 2'b00, $sformatf("write %03h: bresp %0d", request.addr, bresp_seen));
                    end
                end
            end else begin
                axil_araddr = request.addr;
                axil_arvalid = 1'b1;
                while (!done && epoch == axi_epoch) begin
                    if (cycle == request.r_delay)
                        axil_rready = 1'b1;
                    @(negedge axil_clk);
                    cycle++;
                    if (ar_taken)
                        axil_arvalid = 1'b0;
                    if (r_taken) begin
                        done = 1'b1;
                        result = rdata_seen;
                        check(rresp_seen == 2'b00, $sformatf("read %03h: rresp %0d", request.addr, rresp_seen));
                    end
                end
            end
            if (epoch == axi_epoch)
                axi_drop();
            axi_results[axi_completed] = result;
            axi_completed++;
            -> axi_done_event;
        end
    end

    task automatic axi_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                input logic [3:0] strobes, input int aw_delay, input int w_delay, input int b_delay,
                                input int r_delay, output logic [31:0] result);
        axi_request_t request;
        int           ticket;
        request.write = write;
        request.addr = addr;
        request.data = data;
        request.strobes = strobes;
        request.aw_delay = aw_delay;
        request.w_delay = w_delay;
        request.b_delay = b_delay;
        request.r_delay = r_delay;
        ticket = axi_issued;
        axi_issued++;
        axi_requests.push_back(request);
        -> axi_request_event;
        while (axi_completed <= ticket)
            @(axi_done_event);
        result = axi_results[ticket];
        axi_results.delete(ticket);
    endtask

    // Address, data and response each wait their own number of cycles (the response from the start).
    task automatic axi_write_timed(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobes,
                                   input int aw_delay, input int w_delay, input int b_delay);
        logic [31:0] unused;
        axi_transfer(1'b1, addr, data, strobes, aw_delay, w_delay, b_delay, 0, unused);
        if (addr[11:2] == REG_IRQ_ENABLE[11:2] && strobes[0])
            irq_enable = data[2:0];
        if (addr[11:2] == REG_CTRL[11:2] && strobes[0])
            enable_written = data[0];
    endtask

    task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
        axi_write_timed(addr, data, strobes, 0, 0, 0);
    endtask

    task automatic axi_read_timed(input logic [11:0] addr, output logic [31:0] data, input int r_delay);
        axi_transfer(1'b0, addr, '0, 4'h0, 0, 0, 0, r_delay, data);
    endtask

    task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
        axi_transfer(1'b0, addr, '0, 4'h0, 0, 0, 0, 0, data);
    endtask

    // The port to a test of its own, once the master is idle; the caller is left at a drive point.
    task automatic axi_take_port();
        while (axi_completed != axi_issued)
            @(axi_done_event);
        axi_raw = 1'b1;
        @(negedge axil_clk);
    endtask

    task automatic axi_give_port();
        axi_drop();
        axi_raw = 1'b0;
        -> axi_request_event;
    endtask

    task automatic expect_reg(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                              input string what);
        logic [31:0] data;
        axi_read(addr, data);
        check((data & mask) == (value & mask),
              $sformatf("%s: register %03h reads %h, expected %h under mask %h", what, addr, data, value, mask));
    endtask

    // Reads a register until it shows the value, because core state reaches the register domain a few
    // cycles after the event that the bench waits for.
    task automatic settle_reg(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                              input longint timeout_cycles, input string what);
        settle_either(addr, mask, value, value, timeout_cycles, what);
    endtask

    // The same, where either of two states is right because the next change may already be under way.
    task automatic settle_either(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                                 input logic [31:0] other, input longint timeout_cycles, input string what);
        logic [31:0] data;
        longint start;
        start = longint'(core_cycle);
        axi_read(addr, data);
        while ((data & mask) != (value & mask) && (data & mask) != (other & mask)
               && longint'(core_cycle) - start < timeout_cycles) begin
            wait_core(40);
            axi_read(addr, data);
        end
        check((data & mask) == (value & mask) || (data & mask) == (other & mask),
              $sformatf("%s: register %03h reads %h, expected %h under mask %h", what, addr, data, value, mask));
    endtask

    // IRQ
    // irq follows IRQ_STATUS & IRQ_ENABLE within a few register cycles.
    task automatic check_irq(input logic [2:0] status, input string what);
        wait_axil(3);
        check(irq == |(status & irq_enable),
              $sformatf("%s: irq %0b with IRQ_STATUS %03b and IRQ_ENABLE %03b", what, irq, status, irq_enable));
    endtask

    // RECORDS
    task automatic take_strip_starts();
        while (records_done < record_count && rec_kind(records_done) == KIND_STRIP_START)
            records_done++;
    endtask

    task automatic expect_record(input logic [7:0] kind);
        take_strip_starts();
        if (records_done >= record_count || rec_kind(records_done) != kind) begin
            fail($sformatf("case file out of step: record %0d is kind %0h, the test expects %0h",
                           records_done, rec_kind(records_done), kind));
            stop_run();
        end
    endtask

    function automatic logic [31:0] status_of(input int i);
        logic [31:0] value;
        value = {16'd0, rec_history(i), 7'd0, rec_flags(i)[2]};
        if (rec_flags(i)[1] && rec_flags(i)[2])
            value |= STATUS_TRACKING;
        return value;
    endfunction

    // STATUS and the correction against record i, or against record j where the change that j
    // stands for may already have happened.
    task automatic check_core_state(input int i, input int j, input string what);
        logic [31:0] status_mask;
        logic [47:0] correction;
        logic [47:0] other;
        correction = rec_correction(i);
        other = rec_correction(j);
        status_mask = STATUS_REF_VALID | STATUS_CAPTURING | STATUS_MBIST_ACTIVE | 32'hFF00;
        if (enable_written == rec_flags(i)[1] && enable_written == rec_flags(j)[1])
            status_mask |= STATUS_TRACKING;
        settle_either(REG_STATUS, status_mask, status_of(i), status_of(j), 3000, {what, " STATUS"});
        settle_either(REG_CORR_XY, 32'hFFFF_FFFF, correction[31:0], other[31:0], 3000, {what, " CORR_XY"});
        settle_either(REG_CORR_T, 32'h0000_FFFF, {16'd0, correction[47:32]}, {16'd0, other[47:32]}, 3000,
                      {what, " CORR_T"});
    endtask

    bit late_enable;                         // enable the interrupt only after its event has arrived

    task automatic check_events(input logic [2:0] expected, input string what);
        logic [31:0] data;
        axi_read(REG_IRQ_STATUS, data);
        check(data[2:0] == expected, $sformatf("%s: IRQ_STATUS %03b, expected %03b", what, data[2:0], expected));
        check_irq(data[2:0], what);
        if (late_enable) begin
            axi_write(REG_IRQ_ENABLE, {29'd0, expected});
            check_irq(data[2:0], {what, " after IRQ_ENABLE"});
            late_enable = 1'b0;
        end
        axi_write(REG_IRQ_STATUS, {29'd0, expected});
        axi_read(REG_IRQ_STATUS, data);
        check(data[2:0] == 3'b000, $sformatf("%s: IRQ_STATUS %03b after clearing", what, data[2:0]));
        check_irq(data[2:0], {what, " cleared"});
    endtask

    // Waits for the next strip result and holds every register that reports it to the model's record.
    task automatic strip_check();
        int          i;
        int          next;
        int          k;
        bit          valid;
        logic [31:0] data;
        longint      start;
        string       what;
        expect_record(KIND_STRIP);
        i = records_done;
        k = rec_strip(i);
        valid = rec_flags(i)[0];
        start = longint'(core_cycle);
        axi_read(REG_STRIP_COUNT, data);
        while (data == 32'(strip_count) && longint'(core_cycle) - start < STRIP_TIMEOUT) begin
            wait_core(200);
            axi_read(REG_STRIP_COUNT, data);
        end
        what = $sformatf("record %0d strip %0d", i, k);
        if (data == 32'(strip_count)) begin
            fail($sformatf("%s: no result within %0d cycles", what, STRIP_TIMEOUT));
            stop_run();
        end
        strip_count++;
        if (!valid)
            reject_count++;
        check(data == 32'(strip_count), $sformatf("%s: STRIP_COUNT %0d, expected %0d", what, data, strip_count));
        record_last_pixel[i] = strip_last_cycle[k];
        records_done++;

        // A strip start that changes tracking may follow at once and clear the history, so its
        // state is accepted too, with no newest entry.
        next = rec_kind(i + 1) == KIND_STRIP_START ? i + 1 : i;
        settle_either(REG_LAST_STRIP, 32'h0000_01FF, {23'd0, valid, 5'd0, 3'(k)}, next == i ? {23'd0, valid, 5'd0, 3'(k)} : 32'd0,
                      3000, {what, " LAST_STRIP"});
        if (valid)
            settle_either(REG_LAST_SHIFT, 32'hFFFF_FFFF, rec_shift(i), next == i ? rec_shift(i) : 32'd0, 3000,
                          {what, " LAST_SHIFT"});
        check_core_state(i, next, what);
        expect_reg(REG_REJECT_COUNT, 32'hFFFF_FFFF, 32'(reject_count), {what, " REJECT_COUNT"});
        check_events(valid ? IRQ_STRIP_DONE : (IRQ_STRIP_DONE | IRQ_STRIP_REJECTED), what);
        note($sformatf("strip %0d (record %0d): %s sx %0d/256 sy %0d/256, correction x %0d y %0d t %0d, %0d cycles after its last pixel",
                       k, i, valid ? "valid" : "rejected", $signed(rec_shift(i)[15:0]), $signed(rec_shift(i)[31:16]),
                       $signed(rec_correction(i)[15:0]), $signed(rec_correction(i)[31:16]),
                       $signed(rec_correction(i)[47:32]), longint'(core_cycle) - strip_last_cycle[k]));
    endtask

    task automatic capture_check();
        int          i;
        logic [31:0] data;
        longint      start;
        expect_record(KIND_CAPTURE);
        i = records_done;
        start = longint'(core_cycle);
        axi_read(REG_IRQ_STATUS, data);
        while (!data[2] && longint'(core_cycle) - start < CAPTURE_TIMEOUT) begin
            wait_core(200);
            axi_read(REG_IRQ_STATUS, data);
        end
        if (!data[2]) begin
            fail($sformatf("record %0d: capture not done within %0d cycles", i, CAPTURE_TIMEOUT));
            stop_run();
        end
        records_done++;
        check_core_state(i, i, $sformatf("record %0d capture", i));
        check_events(IRQ_CAPTURE_DONE, $sformatf("record %0d capture", i));
        note($sformatf("capture done (record %0d), correction held at x %0d y %0d t %0d", i,
                       $signed(rec_correction(i)[15:0]), $signed(rec_correction(i)[31:16]),
                       $signed(rec_correction(i)[47:32])));
    endtask

    // The checks run in one process of their own and the tests call them through it, so Verilator
    // makes one copy of them.
    event       check_request_event;
    event       check_done_event;
    logic [7:0] check_requests[$];
    int         checks_issued;
    int         checks_completed;

    initial begin : record_checker
        logic [7:0] kind;
        forever begin
            while (check_requests.size() == 0)
                @(check_request_event);
            kind = check_requests.pop_front();
            if (kind == KIND_STRIP)
                strip_check();
            else
                capture_check();
            checks_completed++;
            -> check_done_event;
        end
    end

    task automatic run_check(input logic [7:0] kind);
        int ticket;
        ticket = checks_issued;
        checks_issued++;
        check_requests.push_back(kind);
        -> check_request_event;
        while (checks_completed <= ticket)
            @(check_done_event);
    endtask

    task automatic wait_strip();
        run_check(KIND_STRIP);
    endtask

    task automatic wait_capture();
        run_check(KIND_CAPTURE);
    endtask

    // Requests a capture and sends the frame that it takes.
    task automatic capture(input int image);
        axi_write(REG_CMD, 32'd1);
        expect_reg(REG_CMD, 32'd1, 32'd1, "capture request pending in CMD");
        expect_reg(REG_STATUS, STATUS_CAPTURE_PENDING, STATUS_CAPTURE_PENDING, "capture request pending in STATUS");
        send_frame(image);
        wait_capture();
    endtask

    task automatic set_enable(input bit on);
        axi_write(REG_CTRL, {31'd0, on});
    endtask

    task automatic set_gains(input logic [15:0] x, input logic [15:0] y, input logic [15:0] t);
        axi_write(REG_GAIN_X, {16'd0, x});
        axi_write(REG_GAIN_Y, {16'd0, y});
        axi_write(REG_GAIN_T, {16'd0, t});
    endtask

    // Holds the strip count still for a while, for strips that must be dropped.
    task automatic expect_no_strip(input int cycles, input string what);
        logic [31:0] data;
        wait_core(cycles);
        axi_read(REG_STRIP_COUNT, data);
        check(data == 32'(strip_count), $sformatf("%s: STRIP_COUNT %0d, expected %0d", what, data, strip_count));
        note($sformatf("%s: no strip result in %0d cycles", what, cycles));
    endtask

    // Polls STATUS while a frame is sent and fails if a capture starts.
    task automatic expect_no_capture(input string what);
        logic [31:0] data;
        bit          seen;
        seen = 1'b0;
        while (jobs_done < jobs_queued) begin
            axi_read(REG_STATUS, data);
            seen |= data[1];
            wait_core(100);
        end
        wait_core(200);
        axi_read(REG_IRQ_STATUS, data);
        check(!seen && !data[2], $sformatf("%s: a capture ran (CAPTURING seen %0b, CAPTURE_DONE %0b)",
                                           what, seen, data[2]));
        note($sformatf("%s: frame sent, no capture", what));
    endtask

    // RESETS
    // Each reset pin moves at a chosen phase of its own clock. The port rules above judge the ports
    // cycle by cycle, and the caller checks the outcome.
    task automatic core_reset(input real assert_phase, input int cycles, input real release_phase);
        longint wait_cycles;
        @(posedge clk_core);
        #(assert_phase * period_ns);
        rst_core_n = 1'b0;
        expect_record(KIND_CORE_RESET);
        records_done++;
        note($sformatf("rst_core_n asserted at phase %0.2f", assert_phase));
        wait_core(cycles);
        #(release_phase * period_ns);
        rst_core_n = 1'b1;
        wait_core(2);
        // the planner offers a transfer in the first cycle after the release, and it must be taken
        wait_cycles = 0;
        @(negedge clk_core);
        while (!plan_in_taken && wait_cycles < 20) begin
            @(negedge clk_core);
            wait_cycles++;
        end
        check(plan_in_taken && wait_cycles <= 2,
              $sformatf("first plan_in after the core reset taken at edge %0d after release", wait_cycles));
        note($sformatf("rst_core_n released at phase %0.2f, first plan_in taken at edge %0d after release",
                       release_phase, wait_cycles));
    endtask

    task automatic register_reset(input real assert_phase, input int cycles, input real release_phase);
        logic [31:0] data;
        longint      start;
        @(posedge axil_clk);
        #(assert_phase * 2.0 * period_ns);
        axil_rst_n = 1'b0;
        axi_epoch++;
        note($sformatf("axil_rst_n asserted at phase %0.2f", assert_phase));
        @(posedge axil_clk);
        axi_drop();
        wait_axil(cycles - 1);
        strip_count = 0;
        reject_count = 0;
        irq_enable = 3'd0;
        enable_written = 1'b0;
        #(release_phase * 2.0 * period_ns);
        axil_rst_n = 1'b1;
        // a read in the first cycle after the synchronizer releases
        axi_raw = 1'b1;
        wait_axil(2);
        @(negedge axil_clk);
        axil_araddr = REG_ID;
        axil_arvalid = 1'b1;
        axil_rready = 1'b1;
        start = longint'(axil_cycle);
        @(negedge axil_clk);
        while (!ar_taken && longint'(axil_cycle) - start < 20)
            @(negedge axil_clk);
        check(longint'(axil_cycle) - start <= 2,
              $sformatf("first read after the register reset taken at edge %0d after release",
                        longint'(axil_cycle) - start));
        axil_arvalid = 1'b0;
        while (!r_taken && longint'(axil_cycle) - start < 40)
            @(negedge axil_clk);
        data = rdata_seen;
        axi_give_port();
        check(data[31:8] == 24'h4754_01, $sformatf("first read after the register reset returned %h", data));
        note($sformatf("axil_rst_n released at phase %0.2f, first read returned %h", release_phase, data));
        expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after register reset");
        expect_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'd0, "IRQ_ENABLE after register reset");
        expect_reg(REG_GAIN_X, 32'hFFFF_FFFF, 32'h100, "GAIN_X after register reset");
        expect_reg(REG_PEAK_MIN, 32'hFFFF_FFFF, 32'd0, "PEAK_MIN after register reset");
    endtask

    task automatic pixel_reset(input real assert_phase, input int cycles, input real release_phase);
        @(posedge pix_clk);
        #(assert_phase * pix_period_ns);
        pix_rst_n = 1'b0;
        pix_tvalid = 1'b0;
        drop_pixel_jobs();
        note($sformatf("pix_rst_n asserted at phase %0.2f", assert_phase));
        repeat (cycles) @(posedge pix_clk);
        #(release_phase * pix_period_ns);
        pix_rst_n = 1'b1;
        note($sformatf("pix_rst_n released at phase %0.2f", release_phase));
    endtask

    // BRING-UP
    int n_bfly;

    task automatic reset_values();
        logic [31:0] data;
        axi_read(REG_ID, data);
        check(data[31:16] == 16'h4754 && data[15:8] == 8'h01 && data[7:4] == 4'h0, $sformatf("ID reads %h", data));
        n_bfly = int'(data[3:0]);
        check(n_bfly >= 1 && n_bfly <= 3, $sformatf("ID gives %0d butterfly units", n_bfly));
        if (n_bfly < 1 || n_bfly > 3)
            n_bfly = 2;
        expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "reset value of CTRL");
        expect_reg(REG_CMD, 32'hFFFF_FFFF, 32'd0, "reset value of CMD");
        expect_reg(REG_STATUS, 32'hFFFF_FFFF, 32'd0, "reset value of STATUS");
        expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'd0, "reset value of IRQ_STATUS");
        expect_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'd0, "reset value of IRQ_ENABLE");
        expect_reg(REG_STRIP_COUNT, 32'hFFFF_FFFF, 32'd0, "reset value of STRIP_COUNT");
        expect_reg(REG_REJECT_COUNT, 32'hFFFF_FFFF, 32'd0, "reset value of REJECT_COUNT");
        expect_reg(REG_GAIN_X, 32'hFFFF_FFFF, 32'h100, "reset value of GAIN_X");
        expect_reg(REG_GAIN_Y, 32'hFFFF_FFFF, 32'h100, "reset value of GAIN_Y");
        expect_reg(REG_GAIN_T, 32'hFFFF_FFFF, 32'h100, "reset value of GAIN_T");
        expect_reg(REG_PEAK_MIN, 32'hFFFF_FFFF, 32'd0, "reset value of PEAK_MIN");
        expect_reg(REG_LAST_SHIFT, 32'hFFFF_FFFF, 32'd0, "reset value of LAST_SHIFT");
        expect_reg(REG_LAST_STRIP, 32'hFFFF_FFFF, 32'd0, "reset value of LAST_STRIP");
        expect_reg(REG_CORR_XY, 32'hFFFF_FFFF, 32'd0, "reset value of CORR_XY");
        expect_reg(REG_CORR_T, 32'hFFFF_FFFF, 32'd0, "reset value of CORR_T");
        expect_reg(REG_MBIST, 32'hFFFF_FFFF, 32'd0, "reset value of MBIST");
        expect_reg(12'h044, 32'hFFFF_FFFF, 32'd0, "unmapped 044");
        expect_reg(12'hFFC, 32'hFFFF_FFFF, 32'd0, "unmapped FFC");
        check(!mbist_done && !mbist_fail, "mbist_done or mbist_fail high after reset");
        note($sformatf("reset values checked, %0d butterfly units", n_bfly));
    endtask

    task automatic bring_up();
        rst_core_n = 1'b0;
        axil_rst_n = 1'b0;
        pix_rst_n = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 8'd0;
        mbist_en = 1'b0;
        pix_tvalid = 1'b0;
        pix_tdata = '0;
        pix_tlast = 1'b0;
        pix_tuser = 1'b0;
        plan_in_valid = 1'b0;
        plan_in_data = '0;
        plan_out_ready = 1'b0;
        axil_awvalid = 1'b0;
        axil_awaddr = '0;
        axil_wvalid = 1'b0;
        axil_wdata = '0;
        axil_wstrb = '0;
        axil_bready = 1'b0;
        axil_arvalid = 1'b0;
        axil_araddr = '0;
        axil_rready = 1'b0;
        wait_core(8);
        // judge the ports only once every reset has acted, because gate simulations start from random state
        judge_core = 1'b1;
        judge_axil = 1'b1;
        judge_pix = 1'b1;
        wait_core(12);
        #(0.3 * period_ns);
        rst_core_n = 1'b1;
        @(posedge axil_clk);
        #(0.7 * 2.0 * period_ns);
        axil_rst_n = 1'b1;
        @(posedge pix_clk);
        #(0.45 * pix_period_ns);
        pix_rst_n = 1'b1;
        wait_core(6);
        reset_values();
    endtask

    // RUN END
    task automatic stop_run();
        $display("BENCH FAIL");
        $error("%0d errors in +test=%s", errors, test_name);
        $finish;
    endtask

    event run_ending;                       // checkers bound into the block report on it

    task automatic finish_run();
        logic [31:0] data;
        if (errors == 0 && records_done < record_count) begin
            take_strip_starts();
            if (records_done < record_count)
                fail($sformatf("%0d expected records never seen (next is kind %0h)", record_count - records_done,
                               rec_kind(records_done)));
        end
        if (axil_rst_n && rst_core_n) begin
            axi_read(REG_STRIP_COUNT, data);
            check(data == 32'(strip_count), $sformatf("STRIP_COUNT %0d at the end, expected %0d", data, strip_count));
            drain_planner();
        end
        -> run_ending;
        @(negedge clk_core);
        note($sformatf("%0d checks, %0d errors", checks, errors));
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("%0d errors in +test=%s", errors, test_name);
        end
        $finish;
    endtask

    // WORKLOAD
    // Pixels always offered and the planner always offering and ready: the strip period and the latency
    // are measured here.
    task automatic test_workload();
        longint gap;
        longint worst_gap;
        longint latency;
        longint worst_latency;
        int     measured;
        plan_range = 16384;
        set_gains(16'h00E0, 16'h0120, 16'h0100);
        axi_write(REG_IRQ_ENABLE, 32'h7);
        set_enable(1'b1);
        capture(0);
        send_lines(1, 0, 64);
        for (int s = 0; s < 4; s++)
            wait_strip();
        wait_core(200);

        worst_gap = 0;
        worst_latency = 0;
        measured = 0;
        for (int i = 0; i < record_count; i++) begin
            if (rec_kind(i) != KIND_STRIP)
                continue;
            if (first_seen[i + 1] < 0) begin
                fail($sformatf("record %0d: its correction never reached plan_out", i));
                continue;
            end
            latency = first_seen[i + 1] - record_last_pixel[i];
            worst_latency = latency > worst_latency ? latency : worst_latency;
            measured++;
            if (i > 0 && rec_kind(i - 1) == KIND_STRIP) begin
                gap = record_last_pixel[i] - record_last_pixel[i - 1];
                worst_gap = gap > worst_gap ? gap : worst_gap;
                note($sformatf("strip period %0d cycles, latency %0d cycles (record %0d)", gap, latency, i));
            end else begin
                note($sformatf("latency %0d cycles (record %0d)", latency, i));
            end
        end
        check(measured == 4, $sformatf("latency measured on %0d of 4 strips", measured));
        check(worst_latency <= 48000 / longint'(n_bfly),
              $sformatf("latency %0d cycles over the specified %0d", worst_latency, 48000 / n_bfly));
        $display("FIGURE strip_cycles %0d", worst_gap);
        $display("FIGURE latency_cycles %0d", worst_latency);
        $display("FIGURE bfly_units %0d", n_bfly);
    endtask

    // POWER VIRUS
    // Random reference and random pixels, tracking on, the planner without gaps and each strip's
    // beats at the full pixel rate. A strip's lines are sent only once the strip before has been
    // reported, because a strip start waiting at the FIFO head holds the next band until the fit
    // has finished, while an empty FIFO lets the band start at the strip's result.
    task automatic test_power_virus();
        realtime from_ns;
        axi_write(REG_IRQ_ENABLE, 32'h7);
        set_enable(1'b1);
        capture(0);
        from_ns = $realtime;
        for (int s = 0; s < 3; s++) begin
            send_lines(1, 16 * s, 16);
            wait_strip();
        end
        $display("FIGURE virus_from_ns %0d", longint'(from_ns));
        $display("FIGURE virus_to_ns %0d", longint'($realtime));
    endtask

    // TRACK
    // Tracking is switched off while a strip is processed and on again while strip 6 is skipped, so
    // only the strips of interest are transformed. The switch takes effect at the next strip start.
    task automatic skip_to_strip_7(input int mark, input int last_tracked);
        wait_strips_in(mark + last_tracked + 1);
        wait_core(3000);
        set_enable(1'b0);
        fork
            wait_strip();
            begin
                wait_lines_sent(100);
                set_enable(1'b1);
            end
        join
    endtask

    // An identical reference whose line groups average 105, 95 and 100, with band lines outside the
    // frame at strips 0 and 7 (zero shift, not 8 lines), and frames at +3 and -3 lines at strips 0 and 7.
    // The shifts at 8 lines and 32 pixels are in the restart run, those beyond in the history run.
    task automatic test_track();
        int mark;
        axi_write(REG_IRQ_ENABLE, 32'h7);
        set_enable(1'b1);
        capture(0);
        mark = strips_in;
        send_frame(1);
        skip_to_strip_7(mark, 0);
        // gains are copied at each strip start, so they are written while strip 7 is processed
        wait_strips_in(mark + 8);
        wait_core(3000);
        set_gains(16'h7FFF, 16'h8000, 16'h4000);
        wait_strip();
        send_frame(2);
        skip_to_strip_7(mark + 8, 0);
        wait_strip();
        send_frame(0);
        skip_to_strip_7(mark + 16, 0);
        wait_strip();
    endtask

    // BLOCK FLOATING POINT
    // The full-scale butterfly vector of the review cannot be applied at the ports; it is tested in the
    // model's tests and in the butterfly's unit bench. Here full-scale stripes one pixel apart drive the
    // one- and two-bit shifts, and a stripe image found by the generator puts a pass exactly on the
    // 13,573 threshold, all checked bit for bit against the model.
    task automatic test_bfp();
        axi_write(REG_IRQ_ENABLE, 32'h7);
        set_enable(1'b1);
        capture(0);
        send_lines(1, 0, 32);
        wait_strip();
        wait_strip();
        capture(2);
        send_lines(3, 0, 16);
        wait_strip();
    endtask

    // MEMORY BIST
    task automatic mbist_window(input real rise_phase, input bit run_to_end, input int abort_after);
        logic [31:0] data;
        longint      start;
        @(posedge clk_core);
        #(rise_phase * period_ns);
        mbist_en = 1'b1;
        note($sformatf("mbist_en raised at phase %0.2f", rise_phase));
        start = longint'(core_cycle);
        // BIST starts when the pass in progress ends, which can take a band row pass
        settle_reg(REG_STATUS, STATUS_MBIST_ACTIVE, STATUS_MBIST_ACTIVE, 20000, "STATUS.MBIST_ACTIVE during BIST");
        if (run_to_end) begin
            while (!mbist_done && longint'(core_cycle) - start < MBIST_TIMEOUT)
                @(posedge clk_core);
            check(mbist_done, "mbist_done never rose");
            check(!mbist_fail, "mbist_fail with fault-free SRAMs");
            note($sformatf("mbist_done after %0d cycles, mbist_fail %0b", longint'(core_cycle) - start, mbist_fail));
            expect_reg(REG_MBIST, 32'h0FFF_0003, 32'h0000_0001, "MBIST register at the end of BIST");
            wait_core(300);
            check(mbist_done && !mbist_fail, "mbist_done and mbist_fail do not hold while mbist_en is high");
        end else begin
            wait_core(abort_after);
            check(!mbist_done, "mbist_done high before the test could finish");
        end
        @(posedge clk_core);
        #(0.81 * period_ns);
        mbist_en = 1'b0;
        wait_core(8);
        check(!mbist_done && !mbist_fail, "mbist_done or mbist_fail still high after mbist_en fell");
        expect_record(KIND_MBIST);
        records_done++;
        settle_reg(REG_STATUS, STATUS_MBIST_ACTIVE | STATUS_REF_VALID | 32'hFF00, 32'd0, 3000,
                   "STATUS after BIST (reference and history invalid)");
        expect_reg(REG_MBIST, 32'h0000_0003, 32'd0, "MBIST register after BIST");
        axi_read(REG_CORR_XY, data);
        check(data == rec_correction(records_done - 1)[31:0], $sformatf("CORR_XY %h after BIST", data));
    endtask

    task automatic test_mbist();
        int mark;
        axi_write(REG_IRQ_ENABLE, 32'h7);
        set_gains(16'h0100, 16'h0100, 16'h0200);
        set_enable(1'b1);
        capture(0);
        mark = strips_in;
        send_frame(1);
        // enter in the middle of strip 0's passes and run the whole test
        // The planner stops taking offsets before the entry, so one offer waits into BIST, and is
        // taken there 40 cycles after mbist_en rises.
        wait_strips_in(mark + 1);
        wait_core(6000);
        plan_ready_mode = 3;
        wait_core(20);
        check(plan_out_valid, "no plan_out offer waiting before BIST");
        fork
            mbist_window(0.37, 1'b1, 0);
            begin
                @(posedge mbist_en);
                wait_core(40);
                plan_ready_mode = 0;
            end
        join
        check(bist_offers_taken == 1, $sformatf("%0d plan_out offers taken during BIST, expected the one offered before",
                                               bist_offers_taken));
        expect_no_strip(100, "strip 0 abandoned by BIST");
        wait_pixels_sent(20000);
        // enter while band 0 is prepared after a capture, and leave before the test ends
        capture(2);
        wait_core(2500);
        mbist_window(0.62, 1'b0, 5000);
        capture(2);
        send_lines(3, 0, 16);
        wait_strip();
    endtask

    // A rise just after a clk_core edge sets the core's pixel hold almost three clk_core cycles later.
    // With the next pix_clk edge 1.5 to 5.5 ns after that clk_core edge, the second pix_clk edge comes
    // before the hold and the third catches it, the latest that the interface allows, so pix_tready
    // stays high at the fourth edge.
    task automatic raise_mbist_en_late_for_pixels();
        realtime lead;
        do begin
            @(posedge clk_core);
            lead = pix_rise_time + pix_period_ns - $realtime;
        end while (lead < 1.5 || lead > 5.5);
        #(0.05 * period_ns);
        mbist_en = 1'b1;
        note($sformatf("mbist_en raised %0.2f ns before a pix_clk edge", lead - 0.05 * period_ns));
    endtask

    // SHORT MBIST_EN PULSES
    // mbist_en falls for a few cycles and rises again before the block has left BIST. The port rules
    // hold after every rise, so the ports must not open in between.
    task automatic test_mbist_pulse();
        logic [31:0] data;
        axi_write(REG_IRQ_ENABLE, 32'h7);
        set_enable(1'b1);
        send_frame(0);
        wait_lines_sent(8);
        raise_mbist_en_late_for_pixels();
        settle_reg(REG_STATUS, STATUS_MBIST_ACTIVE, STATUS_MBIST_ACTIVE, 20000, "STATUS.MBIST_ACTIVE before the pulses");
        for (int low = 2; low <= 8; low += 3) begin
            wait_core(200);
            @(posedge clk_core);
            #(0.6 * period_ns);
            mbist_en = 1'b0;
            wait_core(low);
            mbist_en = 1'b1;
            note($sformatf("mbist_en low for %0d cycles", low));
            settle_reg(REG_STATUS, STATUS_MBIST_ACTIVE, STATUS_MBIST_ACTIVE, 20000,
                       $sformatf("STATUS.MBIST_ACTIVE after a low pulse of %0d cycles", low));
        end

        // leave, then capture and track as after any BIST
        wait_core(200);
        @(posedge clk_core);
        #(0.6 * period_ns);
        mbist_en = 1'b0;
        wait_core(8);
        check(!mbist_done && !mbist_fail, "mbist_done or mbist_fail still high after mbist_en fell");
        expect_record(KIND_MBIST);
        records_done++;
        settle_reg(REG_STATUS, STATUS_MBIST_ACTIVE | STATUS_REF_VALID | 32'hFF00, 32'd0, 3000, "STATUS after BIST");
        wait_pixels_sent(20000);
        capture(1);
        send_lines(2, 0, 16);
        wait_strip();
    endtask

    // BIST EXIT WITH A HISTORY
    // A valid strip is in the history when BIST starts. A two-cycle drop of mbist_en takes the block
    // through its exit and straight back into BIST, and the history must be invalid from that exit on.
    // The second BIST is left in the usual way with a strip in the history. Short pulses then come
    // around the ends of strips, and a strip that is reported must have its correction in force.

    // Pulse leads before the correction's first plan_out
    // The pulses are placed against the latency from the last pixel to the correction at plan_out,
    // measured on the run's first strip, which starts from an empty history as the pulsed strips
    // do. The result comes out about 110 cycles before that correction, since the fit and the
    // offset update that follow take the same cycles with any number of butterfly units.
    // The first pulse comes before the result and drops its strip, and the others come while the fit
    // runs. The second is 55 cycles after the first, fewer than the fit takes, so as long as the first
    // drops its strip and the second does not, the second arrives during the fit.
    localparam longint PULSE_LEADS [3] = '{148, 93, 58};

    // Tracking is off for the capture, so the strip starts from a zero correction. A dropped strip
    // leaves no report and the correction at zero.
    task automatic strip_with_pulse(input int image, input longint offset);
        int          mark;
        int          i;
        bit          dropped;
        string       what;
        capture(0);
        set_enable(1'b1);
        mark = strips_in;
        send_lines(image, 0, 16);
        wait_strips_in(mark + 1);
        take_strip_starts();
        i = records_done;
        dropped = rec_kind(i) == KIND_MBIST;
        what = $sformatf("record %0d, strip 0 with mbist_en raised %0d cycles after its last pixel", i, offset);

        // pulse of 12 cycles
        // Tracking is switched off before BIST, so no band is prepared after the result and BIST
        // could start while the fit runs.
        set_enable(1'b0);
        while (longint'(core_cycle) < strip_last_cycle[0] + offset)
            @(posedge clk_core);
        #(0.4 * period_ns);
        mbist_en = 1'b1;
        wait_core(12);
        #(0.3 * period_ns);
        mbist_en = 1'b0;

        // outcome once BIST has been left
        settle_reg(REG_STATUS, STATUS_MBIST_ACTIVE | STATUS_REF_VALID | 32'hFF00, 32'd0, 20000,
                   {what, ": STATUS after BIST"});
        wait_core(100);
        if (!dropped) begin
            expect_record(KIND_STRIP);
            strip_count++;
            records_done++;
        end
        expect_reg(REG_STRIP_COUNT, 32'hFFFF_FFFF, 32'(strip_count), {what, ": STRIP_COUNT"});
        expect_reg(REG_CORR_XY, 32'hFFFF_FFFF, rec_correction(i)[31:0], {what, ": CORR_XY"});
        expect_reg(REG_CORR_T, 32'h0000_FFFF, {16'd0, rec_correction(i)[47:32]}, {what, ": CORR_T"});
        if (dropped)
            expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'd0, {what, ": IRQ_STATUS"});
        else
            check_events(rec_flags(i)[0] ? IRQ_STRIP_DONE : (IRQ_STRIP_DONE | IRQ_STRIP_REJECTED), what);
        check(!mbist_done && !mbist_fail, {what, ": mbist_done or mbist_fail high after BIST"});
        expect_record(KIND_MBIST);
        records_done++;
        if (dropped)
            note({what, ": dropped"});
        else
            note({what, ": reported"});
    endtask

    task automatic test_mbist_exit();
        longint latency;
        axi_write(REG_IRQ_ENABLE, 32'h7);
        set_enable(1'b1);
        capture(0);
        send_lines(1, 0, 16);
        wait_strip();
        if (first_seen[records_done] < 0) begin
            fail("the first strip's correction never reached plan_out, so the pulses cannot be placed");
            stop_run();
        end
        latency = first_seen[records_done] - record_last_pixel[records_done - 1];
        note($sformatf("latency of the first strip %0d cycles, %0d butterfly units", latency, n_bfly));

        // BIST while band 1 is prepared, with one drop once the test runs
        // BIST waits for the pass in progress, at most a band row pass of 14,336 cycles with one unit.
        @(posedge clk_core);
        #(0.44 * period_ns);
        mbist_en = 1'b1;
        settle_reg(REG_STATUS, STATUS_MBIST_ACTIVE, STATUS_MBIST_ACTIVE, 20000, "STATUS.MBIST_ACTIVE before the drop");
        wait_core(16000);
        @(posedge clk_core);
        #(0.6 * period_ns);
        mbist_en = 1'b0;
        wait_core(2);
        #(0.3 * period_ns);
        mbist_en = 1'b1;
        note("mbist_en low for 2 cycles");
        wait_core(200);
        expect_reg(REG_STATUS, STATUS_MBIST_ACTIVE | STATUS_REF_VALID | 32'hFF00, STATUS_MBIST_ACTIVE,
                   "STATUS back in BIST after the drop (reference and history invalid)");

        // leave
        wait_core(200);
        @(posedge clk_core);
        #(0.6 * period_ns);
        mbist_en = 1'b0;
        wait_core(8);
        check(!mbist_done && !mbist_fail, "mbist_done or mbist_fail still high after mbist_en fell");
        expect_record(KIND_MBIST);
        records_done++;
        settle_reg(REG_STATUS, STATUS_MBIST_ACTIVE | STATUS_REF_VALID | 32'hFF00, 32'd0, 3000, "STATUS after BIST");
        expect_reg(REG_CORR_XY, 32'hFFFF_FFFF, rec_correction(records_done - 1)[31:0], "CORR_XY kept over BIST");
        wait_pixels_sent(20000);

        // a strip in the history again, then BIST left before the test ends
        capture(0);
        send_lines(2, 0, 16);
        wait_strip();
        mbist_window(0.52, 1'b0, 3000);

        // short pulses around the end of a strip, on the first and second images in turn
        set_enable(1'b0);
        for (int p = 0; p < $size(PULSE_LEADS); p++)
            strip_with_pulse(p % 2 + 1, latency - PULSE_LEADS[p]);
    endtask

    // STATUS AT BIST EXIT
    // STATUS is read back to back while the block leaves BIST with a strip in the history. A read
    // that shows MBIST_ACTIVE clear must show the reference and the history invalid. Reads are four
    // core cycles apart, so the exit is repeated with mbist_en falling one core cycle later each
    // time, and some read lands in every core cycle around the end of the exit.
    localparam int STATUS_EXITS = 4;

    task automatic exit_under_reads(input int offset);
        logic [31:0] data;
        int          reads;
        int          in_bist_reads;
        int          first_outside;
        string       what;
        capture(0);
        send_lines(1, 0, 16);
        wait_strip();
        what = $sformatf("exit %0d", offset);

        @(posedge clk_core);
        #(0.4 * period_ns);
        mbist_en = 1'b1;
        settle_reg(REG_STATUS, STATUS_MBIST_ACTIVE, STATUS_MBIST_ACTIVE, 20000, {what, ": STATUS.MBIST_ACTIVE"});
        // BIST waits for the pass in progress, at most a band row pass of 14,336 cycles with one unit.
        wait_core(16000);
        expect_reg(REG_STATUS, STATUS_MBIST_ACTIVE | STATUS_REF_VALID | 32'hFF00, STATUS_MBIST_ACTIVE | 32'h0100,
                   {what, ": STATUS in BIST, before the exit clears the history"});

        // reads of STATUS with ready held high, and mbist_en falling among them
        axi_take_port();
        axil_araddr = REG_STATUS;
        axil_arvalid = 1'b1;
        axil_rready = 1'b1;
        reads = 0;
        in_bist_reads = 0;
        first_outside = -1;
        fork
            begin
                wait_core(8 + offset);
                #(0.6 * period_ns);
                mbist_en = 1'b0;
            end
            begin
                repeat (60) begin
                    @(negedge axil_clk);
                    if (r_taken) begin
                        data = rdata_seen;
                        reads++;
                        if (data[3]) begin
                            in_bist_reads++;
                        end else begin
                            if (first_outside < 0)
                                first_outside = reads;
                            check(data[15:8] == 8'd0 && !data[0],
                                  $sformatf("%s: STATUS %h, read %0d, shows BIST left with the reference or history still valid",
                                            what, data, reads));
                        end
                    end
                end
            end
        join
        axil_arvalid = 1'b0;
        @(negedge axil_clk);
        @(negedge axil_clk);
        axi_give_port();
        check(in_bist_reads > 0 && first_outside > 0, $sformatf("%s: %0d reads in BIST, first read outside at %0d",
                                                         what, in_bist_reads, first_outside));
        note($sformatf("%s: %0d reads, %0d in BIST, first outside is read %0d", what, reads, in_bist_reads, first_outside));
        expect_record(KIND_MBIST);
        records_done++;
        wait_pixels_sent(20000);
    endtask

    task automatic test_mbist_status();
        axi_write(REG_IRQ_ENABLE, 32'h7);
        set_enable(1'b1);
        for (int offset = 0; offset < STATUS_EXITS; offset++)
            exit_under_reads(offset);
    endtask

    // RESETS
    task automatic test_resets();
        logic [31:0] data;
        int          mark;
        axi_write(REG_IRQ_ENABLE, 32'h7);
        set_enable(1'b1);

        // a capture written while the core is held in reset stays pending and runs once after release
        fork
            core_reset(0.21, 60, 0.64);
            begin
                wait_core(20);
                axi_write(REG_CMD, 32'd1);
                expect_reg(REG_CMD, 32'd1, 32'd1, "capture written during core reset");
            end
        join
        expect_reg(REG_STATUS, STATUS_CAPTURE_PENDING, STATUS_CAPTURE_PENDING, "capture pending after core reset");
        send_frame(0);
        wait_capture();

        // a register reset after the capture starts no second one, and the reference is kept
        register_reset(0.55, 6, 0.3);
        send_frame(1);
        expect_no_capture("frame after the register reset");
        expect_reg(REG_STATUS, STATUS_REF_VALID, STATUS_REF_VALID, "reference kept over the register reset");
        axi_write(REG_IRQ_ENABLE, 32'h7);
        set_enable(1'b1);
        send_lines(2, 0, 16);
        wait_strip();

        // core reset while strip 0 is processed: the strip is lost, reference and correction are cleared
        mark = strips_in;
        send_lines(2, 0, 16);
        wait_strips_in(mark + 1);
        wait_core(4000);
        core_reset(0.83, 25, 0.15);
        check_core_state(records_done - 1, records_done - 1, "after core reset");
        expect_no_strip(2000, "strip lost in the core reset");
        wait_pixels_sent(20000);
        send_frame(1);
        expect_no_capture("frame after the core reset");
        wait_pixels_sent(12000);

        // register reset while strip 0 is processed: the strip completes, then tracking stops
        capture(3);
        mark = strips_in;
        send_lines(4, 0, 32);
        wait_strips_in(mark + 1);
        wait_core(3000);
        fork
            begin
                axi_read_timed(REG_STATUS, data, 40);      // in flight when the reset asserts
            end
            register_reset(0.12, 9, 0.9);
        join
        wait_strip();
        take_strip_starts();
        expect_no_strip(20000, "strip 1 after the register reset");
        expect_reg(REG_STATUS, STATUS_TRACKING | 32'hFF00, 32'd0, "tracking stopped and history cleared");
        wait_pixels_sent(20000);

        // register reset during a capture: the capture completes and runs only once
        axi_write(REG_IRQ_ENABLE, 32'h7);
        set_enable(1'b1);
        axi_write(REG_CMD, 32'd1);
        send_frame(0);
        wait_lines_sent(40);
        register_reset(0.33, 5, 0.5);
        wait_capture();
        send_frame(1);
        expect_no_capture("frame after the register reset in a capture");

        // core reset during a capture: the reference stays invalid and no capture follows
        axi_write(REG_IRQ_ENABLE, 32'h7);
        set_enable(1'b1);
        axi_write(REG_CMD, 32'd1);
        send_frame(1);
        wait_lines_sent(70);
        core_reset(0.47, 40, 0.7);
        wait_pixels_sent(12000);
        expect_reg(REG_STATUS, STATUS_REF_VALID | STATUS_CAPTURING, 32'd0, "reference invalid after the core reset");
        send_frame(0);
        expect_no_capture("frame after the core reset in a capture");
        axi_read(REG_CMD, data);
        check(data[0] == 1'b0, "capture request still pending after the core reset in a capture");
    endtask

    // RESTART
    task automatic test_restart();
        axi_write(REG_IRQ_ENABLE, 32'h7);
        set_enable(1'b1);
        capture(0);

        // pixel reset after nine lines of strip 0
        send_lines(1, 0, 9);
        wait_pixels_sent(STRIP_TIMEOUT);
        pixel_reset(0.3, 3, 0.8);
        @(posedge pix_clk);
        // start of frame after five lines of strip 0, then one right after strip 0 while pix_tready
        // is low and band 1 is prepared
        send_lines(2, 0, 5);
        send_lines(3, 0, 16);
        send_lines(4, 0, 16);
        wait_strip();
        wait_strip();
        // pixel reset between strips, with band 1 prepared, and a start of frame in the first cycle after it
        wait_core(20000 * 2 / n_bfly);
        pixel_reset(0.55, 2, 0.35);
        @(posedge pix_clk);
        send_lines(5, 0, 16);
        wait_strip();
        // beat 31 of line 5 without tlast breaks strip 0
        send_lines(6, 0, 16, 5);
        wait_pixels_sent(STRIP_TIMEOUT);
        expect_no_strip(30000 * 2 / n_bfly, "strip 0 with a broken line");
        send_lines(7, 0, 16);
        wait_strip();

        // line 5 of strip 0 ends with tlast on beat 29
        // The two missing beats move the FIFO pointers off the place that they take at every strip
        // start after a reset, so the pixel FIFO fills from another position while the next frame
        // waits for its bands. A result from the broken strip would stand in the place of the next
        // frame's strip 0 and differ from it.
        send_lines(8, 0, 16, 5, 30);
        send_lines(9, 0, 32);
        wait_strip();
        wait_strip();
    endtask

    // CAPTURE
    task automatic test_capture();
        logic [31:0] data;
        int          mark;
        axi_write(REG_IRQ_ENABLE, 32'h7);
        set_gains(16'h00C0, 16'h0140, 16'h0180);
        set_enable(1'b1);
        capture(0);
        mark = strips_in;
        send_lines(1, 0, 32);
        wait_strip();
        // the capture is written while strip 1 is processed and starts at the next start of frame
        wait_strips_in(mark + 2);
        wait_core(2000);
        axi_write(REG_CMD, 32'd1);
        wait_strip();

        // early start of frame after 70 lines, then a pixel reset after 70 lines
        send_lines(2, 0, 70);
        send_lines(3, 0, 70);
        while (jobs_done < jobs_queued - 1)
            @(posedge clk_core);
        expect_reg(REG_STATUS, STATUS_REF_VALID | STATUS_CAPTURING, STATUS_CAPTURING, "capture running");
        wait_pixels_sent(20000);
        expect_reg(REG_STATUS, STATUS_REF_VALID | STATUS_CAPTURING, STATUS_CAPTURING, "capture restarted");
        pixel_reset(0.6, 4, 0.2);
        wait_core(500);
        expect_reg(REG_STATUS, STATUS_REF_VALID, 32'd0, "reference invalid after the interrupted capture");
        axi_read(REG_IRQ_STATUS, data);
        check(data[2] == 1'b0, "CAPTURE_DONE after an interrupted capture");
        send_frame(4);
        wait_capture();
        send_lines(5, 0, 16);
        wait_strip();
    endtask

    // EVENTS AND REGISTERS
    task automatic register_rules();
        logic [31:0] data;
        longint      ar_cycle;
        longint      write_cycle;
        bit          aw_low;

        // widths, strobes, read-only and unmapped addresses
        axi_write(REG_CTRL, 32'hFFFF_FFFE);
        expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL reserved bits");
        axi_write(REG_GAIN_X, 32'hDEAD_1234);
        expect_reg(REG_GAIN_X, 32'hFFFF_FFFF, 32'h0000_1234, "GAIN_X width");
        axi_write(REG_GAIN_X, 32'h0000_ABCD, 4'b0010);
        expect_reg(REG_GAIN_X, 32'hFFFF_FFFF, 32'h0000_AB34, "GAIN_X byte strobe");
        axi_write(REG_PEAK_MIN, 32'h1122_3344);
        axi_write(REG_PEAK_MIN, 32'hAABB_CCDD, 4'b0101);
        expect_reg(REG_PEAK_MIN, 32'hFFFF_FFFF, 32'h11BB_33DD, "PEAK_MIN byte strobes");
        axi_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
        expect_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h7, "IRQ_ENABLE width");
        axi_write(REG_IRQ_ENABLE, 32'h0);
        axi_write(REG_CMD, 32'h1, 4'b1110);
        expect_reg(REG_CMD, 32'hFFFF_FFFF, 32'd0, "CMD written without its byte strobe");
        for (int a = 0; a < 6; a++) begin
            logic [11:0] addr;
            addr = a == 0 ? REG_ID : a == 1 ? REG_STATUS : a == 2 ? REG_STRIP_COUNT :
                   a == 3 ? REG_LAST_SHIFT : a == 4 ? REG_CORR_XY : REG_MBIST;
            axi_write(addr, 32'hFFFF_FFFF);
        end
        axi_write(12'h044, 32'hFFFF_FFFF);
        axi_write(12'h800, 32'hFFFF_FFFF);
        reset_values_after_writes();
        expect_reg(12'h003, 32'hFFFF_0000, 32'h4754_0000, "address bits 1:0 ignored on read");
        axi_write(12'h026, 32'h0000_0055);
        expect_reg(REG_GAIN_Y, 32'hFFFF_FFFF, 32'h55, "address bits 1:0 ignored on write");

        // address before data, data before address, and a held response
        axi_write_timed(REG_GAIN_T, 32'h0000_0321, 4'hF, 0, 4, 0);
        expect_reg(REG_GAIN_T, 32'hFFFF_FFFF, 32'h321, "address four cycles before data");
        axi_write_timed(REG_GAIN_T, 32'h0000_0432, 4'hF, 5, 0, 0);
        expect_reg(REG_GAIN_T, 32'hFFFF_FFFF, 32'h432, "data five cycles before address");
        aw_low = 1'b1;
        fork
            axi_write_timed(REG_GAIN_T, 32'h0000_0100, 4'hF, 0, 0, 6);
            begin
                @(negedge axil_clk);
                while (!aw_taken)
                    @(negedge axil_clk);
                repeat (5) begin
                    @(negedge axil_clk);
                    aw_low &= !awready_seen && !wready_seen;
                end
            end
        join
        check(aw_low, "awready or wready high while a write response waits");
        expect_reg(REG_GAIN_T, 32'hFFFF_FFFF, 32'h100, "write with a held response");

        // a read and a write of one register in the same cycle
        write_and_read(REG_GAIN_Y, 32'h0000_0777, REG_GAIN_Y, data, ar_cycle, write_cycle);
        check(ar_cycle >= 0 && write_cycle >= 0, "same-cycle read and write did not complete");
        check(data == (ar_cycle <= write_cycle ? 32'h55 : 32'h777),
              $sformatf("read in the cycle of a write (read at %0d, write at %0d) returned %h",
                        ar_cycle, write_cycle, data));
        note($sformatf("read and write of GAIN_Y together: read at %0d, write at %0d, read %h",
                       ar_cycle, write_cycle, data));
        expect_reg(REG_GAIN_Y, 32'hFFFF_FFFF, 32'h777, "GAIN_Y after the same-cycle write");

        // a write to CMD and a read of STATUS in the same cycle show the request in the next read
        write_and_read(REG_CMD, 32'd1, REG_STATUS, data, ar_cycle, write_cycle);
        note($sformatf("CMD written at %0d and STATUS read at %0d: %h", write_cycle, ar_cycle, data));
        expect_reg(REG_STATUS, STATUS_CAPTURE_PENDING, STATUS_CAPTURE_PENDING, "STATUS read after CMD write");
        axi_write(REG_CMD, 32'd1);
        expect_reg(REG_CMD, 32'hFFFF_FFFF, 32'd1, "second capture request merged");
        set_gains(16'h0100, 16'h0100, 16'h0100);
    endtask

    // Offers a write and a read in the same cycle and reports the cycles of their handshakes.
    task automatic write_and_read(input logic [11:0] write_addr, input logic [31:0] write_data,
                                  input logic [11:0] read_addr, output logic [31:0] data,
                                  output longint ar_cycle, output longint write_cycle);
        axi_take_port();
        axil_awaddr = write_addr;
        axil_awvalid = 1'b1;
        axil_wdata = write_data;
        axil_wstrb = 4'hF;
        axil_wvalid = 1'b1;
        axil_araddr = read_addr;
        axil_arvalid = 1'b1;
        axil_rready = 1'b1;
        axil_bready = 1'b1;
        aw_handshake_cycle = -1;
        w_handshake_cycle = -1;
        ar_cycle = -1;
        data = '0;
        for (int c = 0; c < 20; c++) begin
            @(negedge axil_clk);
            if (aw_taken) begin
                aw_handshake_cycle = longint'(axil_cycle);
                axil_awvalid = 1'b0;
            end
            if (w_taken) begin
                w_handshake_cycle = longint'(axil_cycle);
                axil_wvalid = 1'b0;
            end
            if (ar_taken) begin
                ar_cycle = longint'(axil_cycle);
                axil_arvalid = 1'b0;
            end
            if (r_taken) begin
                data = rdata_seen;
                axil_rready = 1'b0;
            end
            if (b_taken)
                axil_bready = 1'b0;
        end
        axi_give_port();
        write_cycle = aw_handshake_cycle > w_handshake_cycle ? aw_handshake_cycle : w_handshake_cycle;
    endtask

    task automatic reset_values_after_writes();
        expect_reg(REG_ID, 32'hFFFF_FFF0, 32'h4754_0100, "ID after a write");
        expect_reg(REG_STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS after a write");
        expect_reg(REG_STRIP_COUNT, 32'hFFFF_FFFF, 32'd0, "STRIP_COUNT after a write");
        expect_reg(REG_LAST_SHIFT, 32'hFFFF_FFFF, 32'd0, "LAST_SHIFT after a write");
        expect_reg(REG_CORR_XY, 32'hFFFF_FFFF, 32'd0, "CORR_XY after a write");
        expect_reg(REG_MBIST, 32'hFFFF_FFFF, 32'd0, "MBIST after a write");
        expect_reg(12'h044, 32'hFFFF_FFFF, 32'd0, "unmapped 044 after a write");
        expect_reg(12'h800, 32'hFFFF_FFFF, 32'd0, "unmapped 800 after a write");
        expect_reg(REG_GAIN_X, 32'hFFFF_FFFF, 32'h0000_AB34, "GAIN_X after other writes");
    endtask

    bit poller_on;

    task automatic test_events();
        logic [31:0] data;
        register_rules();
        axi_write(REG_PEAK_MIN, 32'd1);
        axi_write(REG_IRQ_ENABLE, 32'h7);
        set_enable(1'b1);

        // two requests before the frame, one more while it is captured: one capture
        send_frame(0);
        wait_lines_sent(60);
        expect_reg(REG_STATUS, STATUS_CAPTURING | STATUS_CAPTURE_PENDING, STATUS_CAPTURING, "capture acknowledged");
        axi_write(REG_CMD, 32'd1);
        wait_capture();
        axi_read(REG_CMD, data);
        check(data[0] == 1'b0, "a request written during the capture stays pending");

        // tracking with gaps everywhere, the planner held off for long stretches and registers read
        // all the time; irq is checked against each IRQ_ENABLE setting
        pixel_gap_percent = 35;
        plan_offer_percent = 70;
        plan_ready_mode = 2;
        poller_on = 1'b1;
        send_lines(1, 0, 48);
        axi_write(REG_IRQ_ENABLE, {29'd0, IRQ_STRIP_DONE});
        wait_strip();
        axi_write(REG_IRQ_ENABLE, {29'd0, IRQ_STRIP_REJECTED});
        wait_strip();
        // the event waits in IRQ_STATUS with irq low until it is enabled
        axi_write(REG_IRQ_ENABLE, 32'd0);
        late_enable = 1'b1;
        wait_strip();
        poller_on = 1'b0;
        check(pixel_gap_percent > 0 && plan_out_count > 0, "no planner traffic");
    endtask

    // Register reads in the background, as software would poll during processing.
    initial begin : poller
        logic [31:0] data;
        forever begin
            while (!poller_on)
                @(posedge axil_clk);
            axi_read(REG_STATUS, data);
            axi_read(REG_CORR_XY, data);
            wait_core(150);
        end
    end

    // HISTORY
    task automatic test_history();
        axi_write(REG_IRQ_ENABLE, 32'h7);
        set_gains(16'h0100, 16'h00C0, 16'h0180);
        axi_write(REG_PEAK_MIN, 32'd1);
        set_enable(1'b1);
        capture(0);
        // two valid strips after enable, then a blink of eight rejected strips
        send_frame(1);
        send_lines(2, 0, 37);
        for (int s = 0; s < 10; s++)
            wait_strip();
        // frame A gives strip 0 and is cut in strip 1, frame B gives strip 0
        send_lines(3, 0, 20);
        send_lines(4, 0, 16);
        wait_strip();
        wait_strip();
    endtask

    // BROKEN HANDSHAKES
    // +planner_fault=withdraw, ready or offer breaks one planner output for a cycle in the mbist run,
    // after the first rise of mbist_en, so that the port rules can be seen to fail: the waiting offer
    // is dropped, plan_in_ready rises, or a new offer appears once the waiting one has been taken.
    string planner_fault;

    initial begin : planner_faults
        if ($value$plusargs("planner_fault=%s", planner_fault)) begin
            @(posedge mbist_en);
            wait_core(planner_fault == "offer" ? 80 : 20);
            @(negedge clk_core);
            note($sformatf("planner fault %s", planner_fault));
            case (planner_fault)
                "withdraw": force plan_out_valid = 1'b0;
                "ready":    force plan_in_ready = 1'b1;
                "offer":    force plan_out_valid = 1'b1;
                default:    fail($sformatf("no planner fault named %s", planner_fault));
            endcase
            @(negedge clk_core);
            release plan_out_valid;
            release plan_in_ready;
        end
    end

    // DISPATCH
    initial begin : main
        errors = 0;
        checks = 0;
        jobs_queued = 0;
        jobs_done = 0;
        strips_in = 0;
        pixel_active = 1'b0;
        pixel_offered = 1'b0;
        pixel_accepted = 1'b0;
        plan_in_taken = 1'b0;
        pixel_line = 0;
        pixel_beat = 0;
        pixel_gap_percent = 0;
        pixel_random = 32'h1234_5679;
        plan_offer_percent = 100;
        plan_ready_mode = 0;
        plan_stretch = 0;
        plan_random = 32'h9E37_79B9;
        plan_range = 32768;
        plan_source_on = 1'b1;
        plan_index = 0;
        plan_in_count = 0;
        plan_out_count = 0;
        axi_issued = 0;
        axi_completed = 0;
        axi_raw = 1'b0;
        axi_epoch = 0;
        checks_issued = 0;
        checks_completed = 0;
        strip_count = 0;
        reject_count = 0;
        irq_enable = 3'd0;
        enable_written = 1'b0;
        judge_core = 1'b0;
        judge_axil = 1'b0;
        judge_pix = 1'b0;
        core_sync1 = 1'b0;
        core_sync2 = 1'b0;
        axil_sync1 = 1'b0;
        axil_sync2 = 1'b0;
        pix_sync1 = 1'b0;
        pix_sync2 = 1'b0;
        mbist_sync1 = 1'b0;
        mbist_sync2 = 1'b0;
        mbist_low_edges = 0;
        plan_out_waiting = 1'b0;
        last_core_edge = 0.0;
        bist_offers_taken = 0;
        axil_reset_edges = 0;
        core_reset_since = 0.0;
        mbist_rise_time = 0.0;
        pixel_counted_rise = -1.0;
        mbist_rise_core_phase = 0.0;
        mbist_rise_pix_phase = 0.0;
        pixel_edges = 0;
        pixel_last_open = 0;
        pixel_trace = "";
        pix_rst_fall_time = -1.0;
        poller_on = 1'b0;
        late_enable = 1'b0;
        b_waiting = 1'b0;
        r_waiting = 1'b0;
        aw_open = 0;
        w_open = 0;
        ar_open = 0;
        n_bfly = 2;
        for (int k = 0; k < 8; k++)
            strip_last_cycle[k] = -1;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        note($sformatf("+test=%s, clk_core period %0.3f ns", test_name, period_ns));
        load_cases();
        bring_up();
        case (test_name)
            "workload":    test_workload();
            "power_virus": test_power_virus();
            "track":       test_track();
            "bfp":         test_bfp();
            "mbist":       test_mbist();
            "mbist_pulse": test_mbist_pulse();
            "mbist_exit":  test_mbist_exit();
            "mbist_status": test_mbist_status();
            "resets":      test_resets();
            "restart":     test_restart();
            "capture":     test_capture();
            "events":      test_events();
            "history":     test_history();
            default:       fail($sformatf("no test named %s", test_name));
        endcase
        finish_run();
    end

    // WATCHDOG
    initial begin : watchdog
        #(40.0e6);
        fail("watchdog: the run did not finish within 40 ms of simulated time");
        $display("BENCH FAIL");
        $error("watchdog in +test=%s", test_name);
        $finish;
    end

endmodule
