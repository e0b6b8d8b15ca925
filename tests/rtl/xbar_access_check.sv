`timescale 1ns/1ps

module xbar_access_check (
    input logic       clk,
    input logic       rst_n,
    input logic [1:0] rd_en,
    input logic [1:0] rd_buffer,
    input logic       aux_en,
    input logic [1:0] aux_buffer,
    input logic       aux_bank,
    input logic       pr_en,
    input logic [1:0] pr_buffer,
    input logic       pr_bank,
    input logic [1:0] wr_en,
    input logic [1:0] wr_buffer,
    input logic       px_en,
    input logic       px_bank,
    input logic [3:0] ref_rd_en,
    input logic [3:0] ref_wr_en,
    input logic [7:0] spec_men,
    input logic [7:0] spec_wen,
    input logic [7:0] spec_ren,
    input logic [3:0] ref_men,
    input logic [3:0] ref_wen,
    input logic [3:0] ref_ren
);

    // REQUESTED ACCESSES
    // Buffer X bank b is u_spec[2X + b]. The requests of a cycle are taken on its falling edge and
    // must reach the SRAM pins, and nothing else, at the next rising edge.
    function automatic logic [7:0] spec_bit(input logic [1:0] buffer, input logic bank);
        return 8'd1 << {buffer, bank};
    endfunction

    logic [7:0] want_read;
    logic [7:0] want_write;
    logic [3:0] want_ref_read;
    logic [3:0] want_ref_write;
    bit         judged;
    longint     cycles;
    longint     errors;
    longint     product_reads [2];              // product pass reads of B1, by bank

    initial begin
        judged = 1'b0;
        cycles = 0;
        errors = 0;
        product_reads[0] = 0;
        product_reads[1] = 0;
    end

    always @(negedge clk) begin
        if (judged && rst_n === 1'b1) begin
            cycles++;
            if (spec_men !== (want_read | want_write) || spec_wen !== want_write || spec_ren !== want_read
                || ref_men !== (want_ref_read | want_ref_write) || ref_wen !== want_ref_write || ref_ren !== want_ref_read) begin
                errors++;
                if (errors <= 5)
                    gingham_trk_tb.fail($sformatf("xbar access: spectrum SRAMs enabled %b (write %b), the requests name %b (write %b); reference %b, requests %b",
                                                  spec_men, spec_wen, want_read | want_write, want_write, ref_men,
                                                  want_ref_read | want_ref_write));
            end
        end

        want_read = '0;
        want_write = '0;
        for (int b = 0; b < 2; b++) begin
            if (rd_en[b])
                want_read |= spec_bit(rd_buffer, 1'(b));
            if (wr_en[b])
                want_write |= spec_bit(wr_buffer, 1'(b));
        end
        if (aux_en)
            want_read |= spec_bit(aux_buffer, aux_bank);
        if (pr_en)
            want_read |= spec_bit(pr_buffer, pr_bank);
        if (px_en)
            want_write |= spec_bit(2'd0, px_bank);
        want_ref_read = ref_rd_en;
        want_ref_write = ref_wr_en;
        judged = rst_n === 1'b1 && !$isunknown({rd_en, aux_en, pr_en, wr_en, px_en, ref_rd_en, ref_wr_en});

        // cover: the product pass reads B1 in both banks
        if (rst_n === 1'b1 && pr_en === 1'b1 && pr_buffer == 2'd3)
            product_reads[pr_bank]++;
    end

    // REPORT
    always @(gingham_trk_tb.run_ending)
        $display("XBAR ACCESS cycles %0d errors %0d, product reads of B1 bank 0 %0d bank 1 %0d", cycles, errors,
                 product_reads[0], product_reads[1]);

endmodule

bind trk_xbar xbar_access_check u_xbar_access_check (.*);
