`timescale 1ns/1ps

module window_clock_check (
    input logic clk,
    input logic gated_clk,
    input logic rst_n,
    input logic scan_en,
    input logic beat_valid,
    input logic strip_clear,
    input logic mean_start,
    input logic mean_busy,
    input logic mean_done,
    input logic window_active
);

    // IDLE CYCLES
    // The gate's latch takes its enable while clk is low, so the cycle that ends at a rising edge is
    // judged on the falling edge before it, where every term is stable.
    bit     idle;
    longint idle_cycles;
    longint active_cycles;
    longint idle_edges;
    longint active_edges;

    initial begin
        idle = 1'b0;
        idle_cycles = 0;
        active_cycles = 0;
        idle_edges = 0;
        active_edges = 0;
    end

    always @(negedge clk) begin
        idle = rst_n === 1'b1 && scan_en === 1'b0 && beat_valid === 1'b0 && strip_clear === 1'b0
               && mean_start === 1'b0 && mean_busy === 1'b0 && mean_done === 1'b0 && window_active === 1'b0;
    end

    always @(posedge clk) begin
        if (idle)
            idle_cycles++;
        else
            active_cycles++;
    end

    // GATED CLOCK
    always @(posedge gated_clk) begin
        if (idle) begin
            idle_edges++;
            if (idle_edges <= 5)
                gingham_trk_tb.fail("window clock: the gated clock rose in a cycle where the window is idle");
        end else begin
            active_edges++;
        end
    end

    // REPORT
    // One line before the bench's verdict, read by make window-clock.
    always @(gingham_trk_tb.run_ending)
        $display("WINDOW CLOCK idle cycles %0d edges %0d, active cycles %0d edges %0d", idle_cycles, idle_edges,
                 active_cycles, active_edges);

endmodule

bind trk_window window_clock_check u_window_clock_check (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .strip_clear   (strip_clear),
    .mean_start    (mean_start),
    .mean_busy     (mean_busy),
    .mean_done     (mean_done),
    .window_active (window_active)
);
