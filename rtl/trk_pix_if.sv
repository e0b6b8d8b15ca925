// Pixel stream input with a skid buffer on pix_clk and an asynchronous FIFO into clk_core.
module trk_pix_if (
    // PIXEL SIDE
    input  logic        pix_clk,
    input  logic        pix_rst_n,          // asserts asynchronously
    input  logic [31:0] pix_tdata,
    input  logic        pix_tvalid,
    output logic        pix_tready,
    input  logic        pix_tlast,
    input  logic        pix_tuser,

    // CORE SIDE
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hold,               // flop output in trk_ctrl, high during BIST
    output logic        head_valid,
    output logic        head_restart,
    output logic        head_sof,
    output logic        head_eol,
    output logic [31:0] head_data,
    input  logic        pop
);

    localparam int DEPTH = 8;               // covers the round trip of both pointers at the full pixel rate
    localparam int WIDTH = 35;              // {restart, sof, eol, data}

    logic [WIDTH-1:0] mem_q [DEPTH];

    // PIXEL DOMAIN
    logic        pix_up_q;                  // low while the pixel side is in reset
    logic        flush_req_pix_q;
    logic        flush_ack_q;
    logic        restart_q;                 // restart mark still to be written
    logic        ready_q;
    logic        main_valid_q;
    logic [33:0] main_q;
    logic        skid_valid_q;
    logic [33:0] skid_q;
    logic [3:0]  wr_bin_q;
    logic [3:0]  wr_gray_q;

    logic        flush_idle_pix;
    logic        hold_pix;
    logic [3:0]  rd_gray_pix;

    // CORE DOMAIN
    logic        flush_idle_q;              // low from core reset until the pixel side acknowledges
    logic [3:0]  rd_bin_q;
    logic [3:0]  rd_gray_q;
    logic        head_valid_q;
    logic [WIDTH-1:0] word_q;

    logic [3:0]  wr_gray_core;
    logic        pix_up_core;
    logic        flush_ack_core;

    // SYNCHRONIZERS INTO PIX_CLK
    // The core's reset clears the flush synchronizer at once, and flush_req_pix_q takes the request
    // at the next pix_clk edge, so the port closes at the first pix_clk edge after the core enters
    // reset rather than two or three edges after the core's own request. The pixel side sees the
    // clear only through that register, so pix_tready still changes only on pix_clk edges. For a
    // reset of one core cycle the clear's release and the request's fall share a core edge, and the
    // first stage may take the old level once: the acknowledge then holds the FIFO clear.
    trk_sync_clear #(.WIDTH(1)) u_sync_flush (
        .clk      (pix_clk),
        .clear_n  (rst_n),
        .async_in (flush_idle_q),
        .sync_out (flush_idle_pix)
    );

    trk_sync #(.WIDTH(1)) u_sync_hold (
        .clk      (pix_clk),
        .async_in (hold),
        .sync_out (hold_pix)
    );

    trk_sync #(.WIDTH(4)) u_rd_sync (
        .clk      (pix_clk),
        .async_in (rd_gray_q),
        .sync_out (rd_gray_pix)
    );

    // SKID BUFFER AND WRITE SIDE
    logic        pix_clear;
    logic        full;
    logic        write_restart;
    logic        write_beat;
    logic        write;
    logic        accept;
    logic        main_free;
    logic [3:0]  wr_bin_next;
    logic        skid_valid_next;

    // The FIFO is held empty while the pixel side is in reset and while the
    // core asks for a flush, until the core has seen the acknowledge fall.
    assign pix_clear     = !pix_up_q || flush_req_pix_q || flush_ack_q;
    assign full          = (wr_gray_q == {~rd_gray_pix[3:2], rd_gray_pix[1:0]});
    assign write_restart = restart_q && !pix_clear && !full;
    assign write_beat    = main_valid_q && !restart_q && !pix_clear && !full;
    assign write         = write_restart || write_beat;
    assign accept        = pix_tvalid && pix_tready;
    assign main_free     = !main_valid_q || write_beat;
    assign wr_bin_next   = wr_bin_q + 4'd1;

    assign pix_tready = ready_q && !pix_clear && !hold_pix;

    always_comb begin
        skid_valid_next = skid_valid_q;
        if (pix_clear) begin
            skid_valid_next = 1'b0;
        end else if (skid_valid_q && main_free) begin
            skid_valid_next = 1'b0;
        end else if (accept && !main_free) begin
            skid_valid_next = 1'b1;
        end
    end

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            pix_up_q        <= 1'b0;
            flush_req_pix_q <= 1'b0;
            flush_ack_q     <= 1'b0;
            restart_q       <= 1'b1;
            ready_q         <= 1'b0;
            main_valid_q    <= 1'b0;
            main_q          <= '0;
            skid_valid_q    <= 1'b0;
            skid_q          <= '0;
            wr_bin_q        <= '0;
            wr_gray_q       <= '0;
        end else begin
            pix_up_q        <= 1'b1;
            flush_req_pix_q <= !flush_idle_pix;
            flush_ack_q     <= flush_req_pix_q;
            ready_q         <= !skid_valid_next;

            // skid buffer
            if (pix_clear) begin
                main_valid_q <= 1'b0;
            end else if (skid_valid_q) begin
                if (main_free) begin
                    main_q <= skid_q;
                end
            end else if (accept && main_free) begin
                main_valid_q <= 1'b1;
                main_q       <= {pix_tuser, pix_tlast, pix_tdata};
            end else if (write_beat) begin
                main_valid_q <= 1'b0;
            end
            if (!skid_valid_q && accept && !main_free) begin
                skid_q <= {pix_tuser, pix_tlast, pix_tdata};
            end
            skid_valid_q <= skid_valid_next;

            // write pointer and restart mark
            if (pix_clear) begin
                restart_q <= 1'b1;
                wr_bin_q  <= '0;
                wr_gray_q <= '0;
            end else if (write) begin
                if (write_restart) begin
                    restart_q <= 1'b0;
                end
                wr_bin_q  <= wr_bin_next;
                wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
            end
        end
    end

    always_ff @(posedge pix_clk) begin
        if (write) begin
            mem_q[wr_bin_q[2:0]] <= write_restart ? {1'b1, 34'd0} : {1'b0, main_q};
        end
    end

    // SYNCHRONIZERS INTO CLK_CORE
    trk_sync #(.WIDTH(4)) u_wr_sync (
        .clk      (clk),
        .async_in (wr_gray_q),
        .sync_out (wr_gray_core)
    );

    trk_sync #(.WIDTH(1)) u_sync_up (
        .clk      (clk),
        .async_in (pix_up_q),
        .sync_out (pix_up_core)
    );

    trk_sync #(.WIDTH(1)) u_sync_ack (
        .clk      (clk),
        .async_in (flush_ack_q),
        .sync_out (flush_ack_core)
    );

    // READ SIDE
    // A core reset asks the pixel side to clear its pointer and waits for the
    // acknowledge to rise and fall, so both pointers restart at zero together.
    // A pixel reset clears the pixel side at once and holds the core side
    // clear until the pixel side is up again.
    logic        core_clear;
    logic        empty;
    logic        load;
    logic [3:0]  rd_bin_next;

    assign core_clear  = !flush_idle_q || flush_ack_core || !pix_up_core;
    assign empty       = (rd_gray_q == wr_gray_core);
    assign load        = (!head_valid_q || pop) && !empty;
    assign rd_bin_next = rd_bin_q + 4'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flush_idle_q <= 1'b0;
            rd_bin_q     <= '0;
            rd_gray_q    <= '0;
            head_valid_q <= 1'b0;
        end else begin
            if (flush_ack_core) begin
                flush_idle_q <= 1'b1;
            end
            if (core_clear) begin
                rd_bin_q     <= '0;
                rd_gray_q    <= '0;
                head_valid_q <= 1'b0;
            end else if (load) begin
                rd_bin_q     <= rd_bin_next;
                rd_gray_q    <= rd_bin_next ^ (rd_bin_next >> 1);
                head_valid_q <= 1'b1;
            end else if (pop) begin
                head_valid_q <= 1'b0;
            end
        end
    end

    // Entries are read only after their pointer has passed the synchronizer.
    always_ff @(posedge clk) begin
        if (!core_clear && load) begin
            word_q <= mem_q[rd_bin_q[2:0]];
        end
    end

    // OUTPUTS
    assign head_valid   = head_valid_q;
    assign head_restart = word_q[34];
    assign head_sof     = word_q[33];
    assign head_eol     = word_q[32];
    assign head_data    = word_q[31:0];

endmodule
