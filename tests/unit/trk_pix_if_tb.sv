`timescale 1ns/1ps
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

    realtime     core_half_period = 4.7165;     // 106 MHz, and 4.1665 for 120 MHz

    always #10.0 pix_clk = !pix_clk;
    always #(core_half_period) clk = !clk;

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

    // PORT IN CORE RESET
    // Every rising pix_clk edge with the synchronized core reset low is checked. The edges are
    // counted by their place after the entry and binned by the entry's phase to pix_clk.
    // The port closes at the first edge after the entry, so pix_tready may still be high at that
    // edge and its beat is dropped by the flush. Such edges are counted apart and do not fail.
    realtime pix_edge_time = 0.0;
    realtime core_entry_time = 0.0;
    int      core_period_index = 0;             // 0: 106 MHz, 1: 120 MHz
    int      reset_edges = 0;
    int      first_edge_accepts = 0;
    int      reset_accepts = 0;                 // from the second edge on
    int      accepts_by_edge [1:4];
    int      edges_by_index [1:4];
    bit      edge_bins [2][1:3][10];            // by the entry's place in its pix_clk cycle, 2 ns bins

    always @(negedge rst_n) core_entry_time = $realtime;

    always @(posedge pix_clk) begin
        if (rst_n === 1'b0) begin
            realtime after;
            int      index;
            after = $realtime - core_entry_time;
            index = int'($ceil(after / 20.0));
            index = index > 4 ? 4 : index;
            reset_edges++;
            edges_by_index[index]++;
            if (index <= 3) begin
                edge_bins[core_period_index][index][int'($floor((20.0 * index - after) / 2.0))] = 1'b1;
            end
            if (pix_tready !== 1'b0) begin
                accepts_by_edge[index]++;
            end
            if (pix_tready !== 1'b0 && index >= 2) begin
                failed++;
                reset_accepts++;
                if (reset_accepts <= 8 || accepts_by_edge[index] == 1) begin
                    $display("%0t: pix_tready high in the core's reset, pix_clk edge %0d after the entry (%0.3f ns), clk_core %0.3f ns",
                             $time, index, after, 2.0 * core_half_period);
                end
            end else begin
                passed++;
                if (pix_tready !== 1'b0) begin
                    first_edge_accepts++;
                end
            end
        end
        pix_edge_time = $realtime;
    end

    // READY ON PIX_CLK EDGES
    // pix_tready may move only at a rising pix_clk edge or fall when the pixel reset asserts. The two
    // times are taken in the active region, and the unit's flops update later in the same time
    // step, so a change caused by the edge always finds its own time already stored.
    realtime pix_reset_time = -1.0;
    int      ready_edge_changes = 0;
    int      ready_reset_changes = 0;
    int      ready_stray_changes = 0;

    always @(negedge pix_rst_n) pix_reset_time = $realtime;

    always @(pix_tready) begin
        if ($realtime == pix_edge_time) begin
            ready_edge_changes++;
            passed++;
        end else if ($realtime == pix_reset_time && pix_tready === 1'b0) begin
            ready_reset_changes++;
            passed++;
        end else begin
            failed++;
            ready_stray_changes++;
            if (ready_stray_changes <= 8) begin
                $display("%0t: pix_tready changed between pix_clk edges, to %b, %0.3f ns after the last rising edge",
                         $time, pix_tready, $realtime - pix_edge_time);
            end
        end
    end

    int      reset_lengths [5] = '{1, 2, 3, 5, 8};   // clk_core cycles
    int      trials;

    // One core reset with a beat offered in every pix_clk cycle. The pin falls at fall_fraction of
    // a clk_core cycle, chosen so that the entry into reset, two clk edges later, lands
    // entry_offset to entry_offset + 2 ns after a rising pix_clk edge.
    task automatic offered_core_reset(input int cycles, input real fall_fraction, input real entry_offset);
        realtime period;
        realtime edge_time;
        realtime entry_time;
        realtime offset;
        int      restarts_before;
        bit      found;

        restarts_before = restarts;
        @(posedge clk);
        edge_time = $realtime;
        found     = 1'b0;
        for (int i = 0; i < 200 && !found; i++) begin
            @(posedge clk);
            period     = $realtime - edge_time;
            edge_time  = $realtime;
            entry_time = edge_time + 2.0 * period;
            offset     = entry_time - pix_edge_time;
            offset     = offset - 20.0 * $floor(offset / 20.0);
            found      = offset >= entry_offset && offset < entry_offset + 2.0;
        end
        expect_true($sformatf("a clk_core edge for an entry %0.1f ns after pix_clk", entry_offset), found);

        // fall, hold, release
        #(fall_fraction * period);
        core_rst_pin_n = 1'b0;
        expect_true("pix_tready high before the core's reset", pix_tready === 1'b1);
        repeat (cycles) @(posedge clk);
        #(fall_fraction * period);
        core_rst_pin_n = 1'b1;
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        expect_true($sformatf("entry into reset at %0.3f ns, expected %0.3f ns", core_entry_time, entry_time),
                    core_entry_time > entry_time - 0.01 && core_entry_time < entry_time + 0.01);
        expect_true($sformatf("%0d-cycle core reset, %0.3f ns", cycles, $realtime - core_entry_time),
                    $realtime - core_entry_time > (cycles - 0.01) * period
                    && $realtime - core_entry_time < (cycles + 0.01) * period);

        // flush, then the restart mark
        wait (dut.pix_clear === 1'b1);
        wait (dut.pix_clear === 1'b0 && pix_tready === 1'b1);
        first_after_reset = sent;
        for (int i = 0; i < 100 && restarts == restarts_before; i++) begin
            @(posedge pix_clk);
        end
        expect_true("a restart mark after the core reset with beats offered", restarts == restarts_before + 1);
        wait_pix(4);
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

        // CORE RESET WITH BEATS OFFERED
        // The sink pops every cycle, so the port is open up to each reset.
        pop_percent     = 100;
        offer_percent   = 100;
        source_on       = 1'b1;
        base            = restarts;
        trials          = 0;
        reset_edges        = 0;
        first_edge_accepts = 0;
        reset_accepts      = 0;
        edges_by_index     = '{default: 0};
        accepts_by_edge    = '{default: 0};
        edge_bins          = '{default: '0};
        for (int speed = 0; speed < 2; speed++) begin
            core_half_period  = speed == 0 ? 4.7165 : 4.1665;
            core_period_index = speed;
            wait_core(4);
            foreach (reset_lengths[length]) begin
                for (int bin = 0; bin < 10; bin++) begin
                    offered_core_reset(reset_lengths[length], 0.2 + 0.3 * ((bin + length) % 3), 2.0 * bin);
                    trials++;
                end
            end
        end
        core_half_period  = 4.7165;
        core_period_index = 0;
        pop_percent       = 60;
        drain();
        expect_true($sformatf("%0d restart marks with beats offered, %0d counted", trials, restarts - base),
                    restarts - base == trials);

        // edges covered after the entry
        for (int speed = 0; speed < 2; speed++) begin
            for (int index = 1; index <= 3; index++) begin
                for (int bin = 0; bin < 10; bin++) begin
                    expect_true($sformatf("pix_clk edge %0d checked after an entry %0d to %0d ns past pix_clk, core period index %0d",
                                          index, 2 * bin, 2 * bin + 2, speed),
                                edge_bins[speed][index][bin]);
                end
            end
        end
        $display("%0d pix_clk edges in core reset (%0d, %0d, %0d, %0d by edge after the entry), %0d with pix_tready high at the first edge, %0d later (%0d, %0d, %0d)",
                 reset_edges, edges_by_index[1], edges_by_index[2], edges_by_index[3], edges_by_index[4],
                 first_edge_accepts, reset_accepts, accepts_by_edge[2], accepts_by_edge[3], accepts_by_edge[4]);

        // ready changes seen by the edge check
        expect_true("pix_tready changes at pix_clk edges", ready_edge_changes > 0);
        expect_true("pix_tready falls at a pixel reset between edges", ready_reset_changes > 0);
        $display("%0d pix_tready changes at pix_clk edges, %0d at pixel reset between edges, %0d stray",
                 ready_edge_changes, ready_reset_changes, ready_stray_changes);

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
