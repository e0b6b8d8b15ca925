// Unit testbench of the reset synchronizer and its scan bypass, in both assertion forms.
module trk_reset_sync_tb;

    logic clk = 1'b0;
    logic rst_in_n = 1'b0;
    logic test_mode = 1'b0;
    logic sync_out_n;
    logic async_out_n;

    int passed = 0;
    int failed = 0;

    always #5 clk = ~clk;

    trk_reset_sync #(.ASYNC_ASSERT(1'b0)) u_sync (
        .clk       (clk),
        .rst_in_n  (rst_in_n),
        .test_mode (test_mode),
        .rst_out_n (sync_out_n)
    );

    trk_reset_sync #(.ASYNC_ASSERT(1'b1)) u_async (
        .clk       (clk),
        .rst_in_n  (rst_in_n),
        .test_mode (test_mode),
        .rst_out_n (async_out_n)
    );

    task automatic expect_out(input logic sync_value, input logic async_value, input string what);
        if (sync_out_n === sync_value && async_out_n === async_value) begin
            passed++;
        end else begin
            failed++;
            $display("ERROR %s: outputs %b %b, expected %b %b", what, sync_out_n, async_out_n,
                     sync_value, async_value);
        end
    endtask

    initial begin
        // FUNCTIONAL MODE
        repeat (3) @(posedge clk);
        #1 expect_out(1'b0, 1'b0, "held in reset");
        rst_in_n = 1'b1;
        @(posedge clk);
        #1 expect_out(1'b0, 1'b0, "one edge after release");
        @(posedge clk);
        #1 expect_out(1'b1, 1'b1, "two edges after release");
        #2 rst_in_n = 1'b0;
        #1 expect_out(1'b1, 1'b0, "assertion between edges");
        @(posedge clk);
        @(posedge clk);
        #1 expect_out(1'b0, 1'b0, "two edges after assertion");

        // SCAN BYPASS
        // The outputs follow the input at once, with no clock edge between.
        test_mode = 1'b1;
        for (int step = 0; step < 6; step++) begin
            #3 rst_in_n = ~rst_in_n;
            #1 expect_out(rst_in_n, rst_in_n, $sformatf("bypass step %0d", step));
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL");
        end
        $finish;
    end

endmodule
