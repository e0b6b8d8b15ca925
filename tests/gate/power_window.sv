`timescale 1ns/1ps

module power_window;

    string   vcd_file;
    string   test_name;
    realtime from_time;
    realtime to_time;

    // The netlist's own nets only: the power script gives each net's activity to the pins on it.
    task automatic open_dump();
        from_time = $realtime;
        $dumpfile(vcd_file);
        $dumpvars(1, gingham_trk_tb.dut);
    endtask

    // WINDOWS
    // BIST runs from A_BIST_EN rising at the SRAMs, which is later than mbist_en when a pass is in
    // progress, to mbist_done. The virus window is the bench's own: from the send of the random lines
    // (second pixel job) to the end of the third strip check (capture check plus three strips).
    initial begin
        if ($value$plusargs("power_vcd=%s", vcd_file)) begin
            void'($value$plusargs("test=%s", test_name));
            case (test_name)
                "mbist": begin
                    @(posedge gingham_trk_tb.dut.\u_engine.u_spec[0].u_sram.u_macro .A_BIST_EN);
                    open_dump();
                    @(posedge gingham_trk_tb.mbist_done);
                end
                "power_virus": begin
                    wait (gingham_trk_tb.jobs_queued == 2);
                    open_dump();
                    wait (gingham_trk_tb.checks_completed == 4);
                end
                default: $error("no power window for +test=%s", test_name);
            endcase
            to_time = $realtime;
            $dumpoff;
            $dumpflush;
            $display("POWER WINDOW %s from_ps %0d to_ps %0d", test_name, longint'(from_time * 1000.0),
                     longint'(to_time * 1000.0));
        end
    end

endmodule

bind gingham_trk_tb power_window u_power_window();
