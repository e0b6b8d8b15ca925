// Pixel beats and job starts reach the engine only while its pass sequencer is idle.
`timescale 1ns/1ps

module engine_use_check (
    input logic clk,
    input logic rst_n,
    input logic band_start,
    input logic strip_start,
    input logic beat_valid,
    input logic fft_busy
);

    // PORT RULES
    // A job starts and a pixel beat arrives only while the pass sequencer is idle. The engine holds
    // both rules as assertions, which the bench's pass or fail does not count, so the control's view
    // of the engine's idle state is judged here through the bench.
    longint cycles;
    longint beats;
    longint starts;
    longint errors;

    initial begin
        cycles = 0;
        beats = 0;
        starts = 0;
        errors = 0;
    end

    always @(negedge clk) begin
        if (rst_n === 1'b1) begin
            cycles++;
            beats += longint'(beat_valid === 1'b1);
            starts += longint'(band_start === 1'b1 || strip_start === 1'b1);
            if (fft_busy !== 1'b0 && (beat_valid !== 1'b0 || band_start !== 1'b0 || strip_start !== 1'b0)) begin
                errors++;
                if (errors <= 5)
                    gingham_trk_tb.fail($sformatf("engine use: %s while the pass sequencer runs (busy %b)",
                                                  beat_valid !== 1'b0 ? "a pixel beat" : "a job start", fft_busy));
            end
        end
    end

    // REPORT
    always @(gingham_trk_tb.run_ending)
        $display("ENGINE USE cycles %0d errors %0d, beats %0d, job starts %0d", cycles, errors, beats, starts);

endmodule

bind trk_engine engine_use_check u_engine_use_check (.*);
