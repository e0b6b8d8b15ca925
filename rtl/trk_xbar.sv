// Buffer crossbar between the engine units and the spectrum and reference SRAMs.
module trk_xbar (
    input  logic             clk,
    input  logic             rst_n,

    // spectrum reads of buffer rd_buffer, data four cycles later
    input  logic [1:0]       rd_en,
    input  logic [1:0]       rd_buffer,
    input  logic [9:0]       rd_addr0,
    input  logic [9:0]       rd_addr1,
    output logic [63:0]      rd_data0,
    output logic [63:0]      rd_data1,

    // single-word reads of the peak search, returned on rd_data0 or rd_data1
    input  logic             aux_en,
    input  logic [1:0]       aux_buffer,
    input  logic             aux_bank,
    input  logic [9:0]       aux_addr,

    // second read of the product pass
    input  logic             pr_en,
    input  logic [1:0]       pr_buffer,
    input  logic             pr_bank,
    input  logic [9:0]       pr_addr,
    output logic [63:0]      pr_data,

    // spectrum writes
    input  logic [1:0]       wr_en,
    input  logic [1:0]       wr_buffer,
    input  logic [9:0]       wr_addr0,
    input  logic [9:0]       wr_addr1,
    input  logic [63:0]      wr_data0,
    input  logic [63:0]      wr_data1,

    // strip pixel writes into S0
    input  logic             px_en,
    input  logic             px_bank,
    input  logic [9:0]       px_addr,
    input  logic [63:0]      px_data,

    // reference banks, one address for reads and writes
    input  logic [3:0]       ref_rd_en,
    input  logic [3:0]       ref_wr_en,
    input  logic [8:0]       ref_addr,
    input  logic [63:0]      ref_wr_data,

    // spectrum macros, u_spec[2X + bank] for buffer X
    output logic [7:0]       spec_men,
    output logic [7:0]       spec_wen,
    output logic [7:0]       spec_ren,
    output logic [7:0][9:0]  spec_addr,
    output logic [1:0][63:0] spec_din,          // shared by the four SRAMs of a bank
    input  logic [7:0][63:0] spec_dout,

    // reference macros
    output logic [3:0]       ref_men,
    output logic [3:0]       ref_wen,
    output logic [3:0]       ref_ren,
    output logic [8:0]       ref_addr_q,
    output logic [63:0]      ref_din,

    output logic             busy
);

    // SPECTRUM REQUESTS
    logic [7:0] rd_hit;
    logic [7:0] aux_hit;
    logic [7:0] pr_hit;
    logic [7:0] wr_hit;
    logic [7:0] px_hit;
    logic [1:0] bank_write;

    for (genvar j = 0; j < 8; j++) begin : g_request
        localparam logic [1:0] BUFFER = 2'(j / 2);
        localparam int         BANK = j % 2;

        assign rd_hit[j] = rd_en[BANK] && (rd_buffer == BUFFER);
        assign aux_hit[j] = aux_en && (aux_bank == 1'(BANK)) && (aux_buffer == BUFFER);
        assign pr_hit[j] = pr_en && (pr_bank == 1'(BANK)) && (pr_buffer == BUFFER);
        assign wr_hit[j] = wr_en[BANK] && (wr_buffer == BUFFER);
        assign px_hit[j] = px_en && (px_bank == 1'(BANK)) && (BUFFER == 2'd0);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                spec_men[j] <= 1'b0;
                spec_wen[j] <= 1'b0;
                spec_ren[j] <= 1'b0;
            end else begin
                spec_men[j] <= rd_hit[j] || aux_hit[j] || pr_hit[j] || wr_hit[j] || px_hit[j];
                spec_wen[j] <= wr_hit[j] || px_hit[j];
                spec_ren[j] <= rd_hit[j] || aux_hit[j] || pr_hit[j];
            end
        end

        always_ff @(posedge clk) begin
            if (wr_hit[j]) begin
                spec_addr[j] <= (BANK == 0) ? wr_addr0 : wr_addr1;
            end else if (px_hit[j]) begin
                spec_addr[j] <= px_addr;
            end else if (rd_hit[j]) begin
                spec_addr[j] <= (BANK == 0) ? rd_addr0 : rd_addr1;
            end else if (aux_hit[j]) begin
                spec_addr[j] <= aux_addr;
            end else if (pr_hit[j]) begin
                spec_addr[j] <= pr_addr;
            end
        end

        // ONE ACCESS PER SRAM
        // checked on the falling edge, where the requests are stable
        property single_access;
            @(negedge clk) disable iff (!rst_n)
            $onehot0({rd_hit[j], aux_hit[j], pr_hit[j], wr_hit[j], px_hit[j]});
        endproperty

        assert property (single_access);
    end

    // WRITE DATA
    assign bank_write[0] = wr_en[0] || (px_en && !px_bank);
    assign bank_write[1] = wr_en[1] || (px_en && px_bank);

    always_ff @(posedge clk) begin
        if (bank_write[0]) begin
            spec_din[0] <= px_en ? px_data : wr_data0;
        end
        if (bank_write[1]) begin
            spec_din[1] <= px_en ? px_data : wr_data1;
        end
    end

    // READ RETURN
    // Requests wait three cycles for the macro and the wrapper register, then the
    // selected SRAM's word is registered here once more.
    logic [2:0][1:0] rd_en_q;
    logic [2:0][1:0] rd_buffer_q;
    logic [2:0]      pr_en_q;
    logic [2:0][2:0] pr_source_q;
    logic [1:0]      rd_take;
    logic [1:0]      rd_source;

    assign rd_take[0] = rd_en[0] || (aux_en && !aux_bank);
    assign rd_take[1] = rd_en[1] || (aux_en && aux_bank);
    assign rd_source = aux_en ? aux_buffer : rd_buffer;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rd_en_q <= '0;
            pr_en_q <= '0;
        end else begin
            rd_en_q <= {rd_en_q[1:0], rd_take};
            pr_en_q <= {pr_en_q[1:0], pr_en};
        end
    end

    always_ff @(posedge clk) begin
        rd_buffer_q <= {rd_buffer_q[1:0], rd_source};
        pr_source_q <= {pr_source_q[1:0], {pr_buffer, pr_bank}};
    end

    always_ff @(posedge clk) begin
        if (rd_en_q[2][0]) begin
            rd_data0 <= spec_dout[{rd_buffer_q[2], 1'b0}];
        end
        if (rd_en_q[2][1]) begin
            rd_data1 <= spec_dout[{rd_buffer_q[2], 1'b1}];
        end
        if (pr_en_q[2]) begin
            pr_data <= spec_dout[pr_source_q[2]];
        end
    end

    // REFERENCE REQUESTS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ref_men <= 4'b0000;
            ref_wen <= 4'b0000;
            ref_ren <= 4'b0000;
        end else begin
            ref_men <= ref_rd_en | ref_wr_en;
            ref_wen <= ref_wr_en;
            ref_ren <= ref_rd_en;
        end
    end

    always_ff @(posedge clk) begin
        if (|(ref_rd_en | ref_wr_en)) begin
            ref_addr_q <= ref_addr;
        end
        if (|ref_wr_en) begin
            ref_din <= ref_wr_data;
        end
    end

    assign busy = (|spec_men) || (|ref_men) || (|rd_en_q) || (|pr_en_q);

endmodule
