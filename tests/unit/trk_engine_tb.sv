// Engine testbench: one capture, one band and one strip against the reference model.
module trk_engine_tb;

    localparam int TIMEOUT = 200000;

    logic               clk;
    logic               rst_n;
    logic               band_start;
    logic [2:0]         band_index;
    logic               band_done;
    logic               beat_valid;
    logic [31:0]        beat_data;
    logic [6:0]         beat_line;
    logic [4:0]         beat_index;
    logic               beat_to_ref;
    logic               strip_clear;
    logic               strip_start;
    logic               result_valid;
    logic               result_ok;
    logic signed [15:0] result_sx;
    logic signed [15:0] result_sy;
    logic [31:0]        result_mag;
    logic               idle;
    logic [11:0]        bist_fail;

    trk_engine #(.N_BFLY(`N_BFLY)) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .band_start   (band_start),
        .band_index   (band_index),
        .band_done    (band_done),
        .beat_valid   (beat_valid),
        .beat_data    (beat_data),
        .beat_line    (beat_line),
        .beat_index   (beat_index),
        .beat_to_ref  (beat_to_ref),
        .strip_clear  (strip_clear),
        .strip_start  (strip_start),
        .peak_min     (32'd0),
        .result_valid (result_valid),
        .result_ok    (result_ok),
        .result_sx    (result_sx),
        .result_sy    (result_sy),
        .result_mag   (result_mag),
        .stop         (1'b0),
        .idle         (idle),
        .bist_en      (1'b0),
        .bist_select  (12'd0),
        .bist_write   (1'b0),
        .bist_read    (1'b0),
        .bist_addr    (10'd0),
        .bist_wdata   (64'd0),
        .bist_compare (1'b0),
        .bist_expect  (64'd0),
        .bist_clear   (1'b0),
        .bist_fail    (bist_fail)
    );

    initial clk = 1'b0;
    always #5 clk = ~clk;

    logic [31:0] reference [4096];
    logic [31:0] strip [512];
    logic [31:0] expected [5];
    string       folder;
    int          log_file;
    int          failed = 0;
    int          cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // SRAM WRITE LOG
    always @(posedge clk) begin
        for (int j = 0; j < 8; j++) begin
            if (dut.u_xbar.spec_men[j] && dut.u_xbar.spec_wen[j] && dut.u_fft.busy) begin
                $fwrite(log_file, "%0d %0d %0d %03x %016x\n", dut.u_fft.job_band, dut.u_fft.pass, j,
                        dut.u_xbar.spec_addr[j], dut.u_xbar.spec_din[j % 2]);
            end
        end
    end

    task automatic send_beat(input logic [31:0] data, input int line, input int index, input logic to_ref);
        beat_valid <= 1'b1;
        beat_data <= data;
        beat_line <= 7'(line);
        beat_index <= 5'(index);
        beat_to_ref <= to_ref;
        @(posedge clk);
        beat_valid <= 1'b0;
    endtask

    task automatic wait_for(ref logic signal, input string what);
        int start;
        start = cycle;
        while (!signal) begin
            @(posedge clk);
            if (cycle - start > TIMEOUT) begin
                $error("timeout waiting for %s", what);
                $finish;
            end
        end
    endtask

    initial begin
        int k;
        int start;
        if (!$value$plusargs("case=%s", folder)) begin
            folder = "build/engine/case1";
        end
        $readmemh({folder, "/reference.hex"}, reference);
        $readmemh({folder, "/strip.hex"}, strip);
        $readmemh({folder, "/expect.hex"}, expected);
        log_file = $fopen({folder, "/observed.txt"}, "w");
        k = int'(expected[0]);

        rst_n <= 1'b0;
        band_start <= 1'b0;
        band_index <= 3'(k);
        beat_valid <= 1'b0;
        beat_data <= 32'd0;
        beat_line <= 7'd0;
        beat_index <= 5'd0;
        beat_to_ref <= 1'b0;
        strip_clear <= 1'b0;
        strip_start <= 1'b0;
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        // CAPTURE
        for (int line = 0; line < 128; line++) begin
            for (int index = 0; index < 32; index++) begin
                send_beat(reference[32 * line + index], line, index, 1'b1);
            end
        end
        repeat (4) @(posedge clk);

        // BAND
        start = cycle;
        band_start <= 1'b1;
        @(posedge clk);
        band_start <= 1'b0;
        wait_for(band_done, "band_done");
        $display("FIGURE band_cycles %0d", cycle - start);
        @(posedge clk);

        // STRIP
        strip_clear <= 1'b1;
        @(posedge clk);
        strip_clear <= 1'b0;
        for (int line = 0; line < 16; line++) begin
            for (int index = 0; index < 32; index++) begin
                send_beat(strip[32 * line + index], 16 * k + line, index, 1'b0);
            end
        end
        start = cycle;
        strip_start <= 1'b1;
        @(posedge clk);
        strip_start <= 1'b0;
        wait_for(result_valid, "result_valid");
        $display("FIGURE strip_cycles %0d", cycle - start);
        $display("result ok %0d sx %0d sy %0d mag %0d", result_ok, result_sx, result_sy, result_mag);
        if (result_ok != expected[1][0] || result_sx != expected[2][15:0] || result_sy != expected[3][15:0] || result_mag != expected[4]) begin
            failed++;
            $display("expected ok %0d sx %0d sy %0d mag %0d", expected[1][0], $signed(expected[2][15:0]),
                     $signed(expected[3][15:0]), expected[4]);
        end
        repeat (4) @(posedge clk);
        if (!idle) begin
            failed++;
            $display("engine not idle after the result");
        end
        $fclose(log_file);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL");
        end
        $finish;
    end

endmodule
