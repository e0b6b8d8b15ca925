// AXI4-Lite register slave on axil_clk.
module trk_regs #(
    parameter int N_BFLY = 2
) (
    input  logic        clk,
    input  logic        rst_n,

    // AXI4-LITE
    input  logic        axil_awvalid,
    output logic        axil_awready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] axil_awaddr,        // bits 1:0 are ignored
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        axil_wvalid,
    output logic        axil_wready,
    input  logic [31:0] axil_wdata,
    input  logic [3:0]  axil_wstrb,
    output logic        axil_bvalid,
    input  logic        axil_bready,
    output logic [1:0]  axil_bresp,
    input  logic        axil_arvalid,
    output logic        axil_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] axil_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        axil_rvalid,
    input  logic        axil_rready,
    output logic [31:0] axil_rdata,
    output logic [1:0]  axil_rresp,
    output logic        irq,

    // CONFIGURATION
    output logic        cfg_enable,
    output logic [15:0] cfg_gain_x,
    output logic [15:0] cfg_gain_y,
    output logic [15:0] cfg_gain_t,
    output logic [31:0] cfg_peak_min,

    // COMMAND AND EVENTS, RETURN TO ZERO
    output logic        capture_req,
    input  logic        capture_ack,
    input  logic        strip_event,
    input  logic        strip_rejected,    // stable while strip_event is high
    output logic        strip_event_ack,
    input  logic        capture_event,
    output logic        capture_event_ack,

    // CORE STATUS
    input  logic        ref_valid,
    input  logic        capturing,
    input  logic        tracking,
    input  logic        mbist_active,
    input  logic [7:0]  history_valid,
    input  logic [15:0] last_sx,
    input  logic [15:0] last_sy,
    input  logic [2:0]  last_strip,
    input  logic        last_valid,
    input  logic [15:0] corr_x,
    input  logic [15:0] corr_y,
    input  logic [15:0] corr_t,
    input  logic        mbist_done,
    input  logic        mbist_fail,
    input  logic [11:0] mbist_flags        // u_spec[0..7], then u_ref[0..3]
);

    // REGISTER OFFSETS
    localparam logic [9:0] ADDR_ID           = 10'h000;
    localparam logic [9:0] ADDR_CTRL         = 10'h001;
    localparam logic [9:0] ADDR_CMD          = 10'h002;
    localparam logic [9:0] ADDR_STATUS       = 10'h003;
    localparam logic [9:0] ADDR_IRQ_STATUS   = 10'h004;
    localparam logic [9:0] ADDR_IRQ_ENABLE   = 10'h005;
    localparam logic [9:0] ADDR_STRIP_COUNT  = 10'h006;
    localparam logic [9:0] ADDR_REJECT_COUNT = 10'h007;
    localparam logic [9:0] ADDR_GAIN_X       = 10'h008;
    localparam logic [9:0] ADDR_GAIN_Y       = 10'h009;
    localparam logic [9:0] ADDR_GAIN_T       = 10'h00A;
    localparam logic [9:0] ADDR_PEAK_MIN     = 10'h00B;
    localparam logic [9:0] ADDR_LAST_SHIFT   = 10'h00C;
    localparam logic [9:0] ADDR_LAST_STRIP   = 10'h00D;
    localparam logic [9:0] ADDR_CORR_XY      = 10'h00E;
    localparam logic [9:0] ADDR_CORR_T       = 10'h00F;
    localparam logic [9:0] ADDR_MBIST        = 10'h010;

    localparam logic [31:0] ID_VALUE = {16'h4754, 8'h02, 4'h0, 4'(N_BFLY)};

    // STATE
    logic        aw_full_q;
    logic [9:0]  aw_addr_q;
    logic        w_full_q;
    logic [31:0] w_data_q;
    logic [3:0]  w_strb_q;
    logic        b_valid_q;
    logic        r_valid_q;
    logic [31:0] r_data_q;

    logic        enable_q;
    logic        capture_pending_q;
    logic [2:0]  irq_status_q;
    logic [2:0]  irq_enable_q;
    logic [31:0] strip_count_q;
    logic [31:0] reject_count_q;
    logic [15:0] gain_x_q;
    logic [15:0] gain_y_q;
    logic [15:0] gain_t_q;
    logic [31:0] peak_min_q;
    logic        irq_q;
    logic        strip_ack_q;
    logic        capture_ack_q;

    // WRITE CHANNELS
    logic        aw_fire;
    logic        w_fire;
    logic        write;
    logic [9:0]  write_addr;
    logic [31:0] write_data;
    logic [3:0]  write_strb;

    assign axil_awready = rst_n && !aw_full_q && !b_valid_q;
    assign axil_wready  = rst_n && !w_full_q && !b_valid_q;
    assign axil_bvalid  = rst_n && b_valid_q;
    assign axil_bresp   = 2'b00;

    assign aw_fire    = axil_awvalid && axil_awready;
    assign w_fire     = axil_wvalid && axil_wready;
    assign write      = (aw_full_q || aw_fire) && (w_full_q || w_fire);
    assign write_addr = aw_full_q ? aw_addr_q : axil_awaddr[11:2];
    assign write_data = w_full_q ? w_data_q : axil_wdata;
    assign write_strb = w_full_q ? w_strb_q : axil_wstrb;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aw_full_q <= 1'b0;
            w_full_q  <= 1'b0;
            b_valid_q <= 1'b0;
        end else begin
            if (write) begin
                aw_full_q <= 1'b0;
                w_full_q  <= 1'b0;
                b_valid_q <= 1'b1;
            end else begin
                if (aw_fire) begin
                    aw_full_q <= 1'b1;
                end
                if (w_fire) begin
                    w_full_q <= 1'b1;
                end
                if (axil_bready) begin
                    b_valid_q <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (aw_fire) begin
            aw_addr_q <= axil_awaddr[11:2];
        end
        if (w_fire) begin
            w_data_q <= axil_wdata;
            w_strb_q <= axil_wstrb;
        end
    end

    // WRITE DECODE
    logic        write_ctrl;
    logic        write_cmd;
    logic        write_irq_status;
    logic        write_irq_enable;
    logic        write_gain_x;
    logic        write_gain_y;
    logic        write_gain_t;
    logic        write_peak_min;

    assign write_ctrl       = write && (write_addr == ADDR_CTRL);
    assign write_cmd        = write && (write_addr == ADDR_CMD);
    assign write_irq_status = write && (write_addr == ADDR_IRQ_STATUS);
    assign write_irq_enable = write && (write_addr == ADDR_IRQ_ENABLE);
    assign write_gain_x     = write && (write_addr == ADDR_GAIN_X);
    assign write_gain_y     = write && (write_addr == ADDR_GAIN_Y);
    assign write_gain_t     = write && (write_addr == ADDR_GAIN_T);
    assign write_peak_min   = write && (write_addr == ADDR_PEAK_MIN);

    // CORE EVENTS
    // An event is taken when its level is high and not yet acknowledged. The
    // acknowledge falls after the level, so each event counts once.
    logic       strip_new;
    logic       capture_new;
    logic [2:0] irq_set;
    logic [2:0] irq_clear;
    logic [2:0] irq_status_next;
    logic [2:0] irq_enable_next;

    assign strip_new   = strip_event && !strip_ack_q;
    assign capture_new = capture_event && !capture_ack_q;
    assign irq_set     = {capture_new, strip_new && strip_rejected, strip_new};
    assign irq_clear   = (write_irq_status && write_strb[0]) ? write_data[2:0] : 3'b000;

    // An event and a clearing write in the same cycle leave the bit set.
    assign irq_status_next = (irq_status_q & ~irq_clear) | irq_set;
    assign irq_enable_next = (write_irq_enable && write_strb[0]) ? write_data[2:0] : irq_enable_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            strip_ack_q    <= 1'b0;
            capture_ack_q  <= 1'b0;
            irq_status_q   <= '0;
            irq_enable_q   <= '0;
            irq_q          <= 1'b0;
            strip_count_q  <= '0;
            reject_count_q <= '0;
        end else begin
            strip_ack_q   <= strip_event;
            capture_ack_q <= capture_event;
            irq_status_q  <= irq_status_next;
            irq_enable_q  <= irq_enable_next;
            irq_q         <= |(irq_status_next & irq_enable_next);
            if (strip_new) begin
                strip_count_q <= strip_count_q + 32'd1;
            end
            if (strip_new && strip_rejected) begin
                reject_count_q <= reject_count_q + 32'd1;
            end
        end
    end

    // CONFIGURATION REGISTERS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enable_q   <= 1'b0;
            gain_x_q   <= 16'h0100;
            gain_y_q   <= 16'h0100;
            gain_t_q   <= 16'h0100;
            peak_min_q <= '0;
        end else begin
            if (write_ctrl && write_strb[0]) begin
                enable_q <= write_data[0];
            end
            for (int i = 0; i < 2; i++) begin
                if (write_gain_x && write_strb[i]) begin
                    gain_x_q[8*i +: 8] <= write_data[8*i +: 8];
                end
                if (write_gain_y && write_strb[i]) begin
                    gain_y_q[8*i +: 8] <= write_data[8*i +: 8];
                end
                if (write_gain_t && write_strb[i]) begin
                    gain_t_q[8*i +: 8] <= write_data[8*i +: 8];
                end
            end
            for (int i = 0; i < 4; i++) begin
                if (write_peak_min && write_strb[i]) begin
                    peak_min_q[8*i +: 8] <= write_data[8*i +: 8];
                end
            end
        end
    end

    // CAPTURE COMMAND
    // A request is held until the core acknowledges it. A write while a
    // request or a capture is under way merges into it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            capture_pending_q <= 1'b0;
        end else if (capture_ack) begin
            capture_pending_q <= 1'b0;
        end else if (write_cmd && write_strb[0] && write_data[0] && !capturing) begin
            capture_pending_q <= 1'b1;
        end
    end

    // READ CHANNEL
    logic [31:0] read_value;

    always_comb begin
        case (axil_araddr[11:2])
            ADDR_ID:           read_value = ID_VALUE;
            ADDR_CTRL:         read_value = {31'd0, enable_q};
            ADDR_CMD:          read_value = {31'd0, capture_pending_q};
            ADDR_STATUS:       read_value = {16'd0, history_valid, 3'd0, capture_pending_q,
                                             mbist_active, tracking, capturing, ref_valid};
            ADDR_IRQ_STATUS:   read_value = {29'd0, irq_status_q};
            ADDR_IRQ_ENABLE:   read_value = {29'd0, irq_enable_q};
            ADDR_STRIP_COUNT:  read_value = strip_count_q;
            ADDR_REJECT_COUNT: read_value = reject_count_q;
            ADDR_GAIN_X:       read_value = {16'd0, gain_x_q};
            ADDR_GAIN_Y:       read_value = {16'd0, gain_y_q};
            ADDR_GAIN_T:       read_value = {16'd0, gain_t_q};
            ADDR_PEAK_MIN:     read_value = peak_min_q;
            ADDR_LAST_SHIFT:   read_value = {last_sy, last_sx};
            ADDR_LAST_STRIP:   read_value = {23'd0, last_valid, 5'd0, last_strip};
            ADDR_CORR_XY:      read_value = {corr_y, corr_x};
            ADDR_CORR_T:       read_value = {16'd0, corr_t};
            ADDR_MBIST:        read_value = {4'd0, mbist_flags[11:8], mbist_flags[7:0], 14'd0,
                                             mbist_fail, mbist_done};
            default:           read_value = '0;
        endcase
    end

    assign axil_arready = rst_n && !r_valid_q;
    assign axil_rvalid  = rst_n && r_valid_q;
    assign axil_rdata   = r_data_q;
    assign axil_rresp   = 2'b00;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            r_valid_q <= 1'b0;
            r_data_q  <= '0;
        end else if (axil_arvalid && axil_arready) begin
            r_valid_q <= 1'b1;
            r_data_q  <= read_value;
        end else if (axil_rready) begin
            r_valid_q <= 1'b0;
        end
    end

    // OUTPUTS
    assign irq               = irq_q;
    assign cfg_enable        = enable_q;
    assign cfg_gain_x        = gain_x_q;
    assign cfg_gain_y        = gain_y_q;
    assign cfg_gain_t        = gain_t_q;
    assign cfg_peak_min      = peak_min_q;
    assign capture_req       = capture_pending_q;
    assign strip_event_ack   = strip_ack_q;
    assign capture_event_ack = capture_ack_q;

endmodule
