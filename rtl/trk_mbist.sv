// Memory BIST controller driving the broadcast BIST bus of the twelve SRAM wrappers.
module trk_mbist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        go,                 // from trk_ctrl: engine idle, BIST requested
    output logic        busy,
    output logic        done,
    output logic        fail,

    // BIST BUS
    output logic        bist_en,
    output logic [11:0] bist_select,        // u_spec[0..7], then u_ref[0..3]
    output logic        bist_write,
    output logic        bist_read,
    output logic [9:0]  bist_addr,
    output logic [63:0] bist_wdata,
    output logic        bist_compare,
    output logic [63:0] bist_expect,
    output logic        bist_clear,
    input  logic [11:0] bist_fail
);

    // March C- built in behind the SRAMs' BIST ports (Digital System Testing course
    // notes, chapter 11, section 11.3.3 on built-in self-test):
    //   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
    // The data background 0 is a word of a maximal-length LFSR (section 11.1.4 of the
    // same notes) with the polynomial x^64 + x^63 + x^61 + x^60 + 1, and 1 is its
    // complement. The LFSR moves on 64 steps before each background, so every
    // background is a fresh word. Each group of four SRAMs gets two backgrounds.
    localparam logic [63:0] SEED = 64'h9E37_79B9_7F4A_7C15;

    typedef enum logic [2:0] {
        BIST_IDLE,
        BIST_ENTER,                         // bist_en low, then high with no access
        BIST_ADVANCE,                       // next background word
        BIST_MARCH,
        BIST_DRAIN,                         // last compares of a background
        BIST_FINISH,
        BIST_LEAVE                          // select off, then bist_en low
    } bist_state_t;

    bist_state_t state_q;
    logic [9:0]  addr_q;
    logic [2:0]  element_q;
    logic        phase_q;                   // 0: read, 1: write in two-operation elements
    logic        background_q;
    logic [1:0]  group_q;
    logic [5:0]  count_q;
    logic [63:0] lfsr_q;

    logic        en_q;
    logic [11:0] select_q;
    logic        write_q;
    logic        read_q;
    logic [9:0]  bus_addr_q;
    logic [63:0] wdata_q;
    logic        clear_q;
    logic [1:0]  compare_pipe_q;            // read issued in the last two cycles
    logic [1:0]  polarity_pipe_q;
    logic        compare_q;
    logic [63:0] expect_q;
    logic        done_q;
    logic        fail_q;

    // MARCH ELEMENTS
    logic        element_down;
    logic        element_two_ops;
    logic        op_write;
    logic        op_polarity;
    logic [9:0]  last_addr;
    logic [9:0]  end_addr;
    logic        element_end;
    logic [11:0] group_select;

    assign element_down    = (element_q == 3'd3) || (element_q == 3'd4);
    assign element_two_ops = (element_q >= 3'd1) && (element_q <= 3'd4);
    assign op_write        = (element_q == 3'd0) || (element_two_ops && phase_q);
    assign last_addr       = (group_q == 2'd2) ? 10'd511 : 10'd1023;
    assign end_addr        = element_down ? 10'd0 : last_addr;
    assign element_end     = (addr_q == end_addr) && (op_write ? 1'b1 : !element_two_ops);

    // r1 in elements 2 and 4, w1 in elements 1 and 3
    always_comb begin
        case (element_q)
            3'd1, 3'd3: op_polarity = phase_q;
            3'd2, 3'd4: op_polarity = !phase_q;
            default:    op_polarity = 1'b0;
        endcase
    end

    always_comb begin
        case (group_q)
            2'd0:    group_select = 12'h00F;    // S0 and S1
            2'd1:    group_select = 12'h0F0;    // B0 and B1
            default: group_select = 12'hF00;    // reference group
        endcase
    end

    // SEQUENCE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state_q <= BIST_IDLE;
            en_q    <= 1'b0;
            done_q  <= 1'b0;
            fail_q  <= 1'b0;
        end else begin
            case (state_q)
                BIST_IDLE: begin
                    if (go) begin
                        state_q <= BIST_ENTER;
                        count_q <= '0;
                    end
                end

                BIST_ENTER: begin
                    // two cycles with bist_en low, then one with it high and no access
                    count_q <= count_q + 6'd1;
                    if (count_q == 6'd1) begin
                        en_q <= 1'b1;
                    end
                    if (count_q == 6'd2) begin
                        state_q      <= BIST_ADVANCE;
                        count_q      <= '0;
                        group_q      <= '0;
                        background_q <= 1'b0;
                    end
                end

                BIST_ADVANCE: begin
                    count_q <= count_q + 6'd1;
                    if (count_q == 6'd63) begin
                        state_q   <= BIST_MARCH;
                        element_q <= '0;
                        phase_q   <= 1'b0;
                        addr_q    <= '0;
                    end
                end

                BIST_MARCH: begin
                    if (element_two_ops) begin
                        phase_q <= !phase_q;
                    end
                    if (element_end) begin
                        phase_q <= 1'b0;
                        if (element_q == 3'd5) begin
                            state_q <= BIST_DRAIN;
                            count_q <= '0;
                        end else begin
                            element_q <= element_q + 3'd1;
                            addr_q    <= (element_q == 3'd2 || element_q == 3'd3) ? last_addr : 10'd0;
                        end
                    end else if (op_write || !element_two_ops) begin
                        addr_q <= element_down ? addr_q - 10'd1 : addr_q + 10'd1;
                    end
                end

                // the wrappers' two-cycle compare sets their flags five cycles after the last read
                BIST_DRAIN: begin
                    count_q <= count_q + 6'd1;
                    if (count_q == 6'd6) begin
                        count_q      <= '0;
                        background_q <= !background_q;
                        if (!background_q) begin
                            state_q <= BIST_ADVANCE;
                        end else if (group_q != 2'd2) begin
                            state_q <= BIST_ADVANCE;
                            group_q <= group_q + 2'd1;
                        end else begin
                            state_q <= BIST_FINISH;
                            done_q  <= 1'b1;
                            fail_q  <= |bist_fail;
                        end
                    end
                end

                BIST_FINISH: begin
                end

                BIST_LEAVE: begin
                    count_q <= count_q + 6'd1;
                    if (count_q == 6'd0) begin
                        en_q <= 1'b0;
                    end
                    if (count_q == 6'd2) begin
                        state_q <= BIST_IDLE;
                    end
                end

                default: begin
                    state_q <= BIST_IDLE;
                end
            endcase

            // mbist_en fell: stop where the test stands
            if (!go && state_q != BIST_IDLE && state_q != BIST_LEAVE) begin
                state_q <= BIST_LEAVE;
                count_q <= '0;
                done_q  <= 1'b0;
                fail_q  <= 1'b0;
            end
        end
    end

    // BACKGROUND WORD
    always_ff @(posedge clk) begin
        if (state_q == BIST_IDLE) begin
            lfsr_q <= SEED;
        end else if (state_q == BIST_ADVANCE) begin
            lfsr_q <= {lfsr_q[62:0], lfsr_q[63] ^ lfsr_q[62] ^ lfsr_q[60] ^ lfsr_q[59]};
        end
    end

    // BUS REGISTERS
    logic issue;

    assign issue = (state_q == BIST_MARCH) && go;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_q        <= '0;
            write_q         <= 1'b0;
            read_q          <= 1'b0;
            clear_q         <= 1'b0;
            compare_pipe_q  <= '0;
            compare_q       <= 1'b0;
        end else begin
            select_q       <= issue ? group_select : 12'd0;
            write_q        <= issue && op_write;
            read_q         <= issue && !op_write;
            clear_q        <= (state_q == BIST_ENTER) && (count_q == 6'd1);
            compare_pipe_q <= {compare_pipe_q[0], issue && !op_write};
            compare_q      <= compare_pipe_q[1];
        end
    end

    always_ff @(posedge clk) begin
        bus_addr_q      <= addr_q;
        wdata_q         <= op_polarity ? ~lfsr_q : lfsr_q;
        polarity_pipe_q <= {polarity_pipe_q[0], op_polarity};
        expect_q        <= polarity_pipe_q[1] ? ~lfsr_q : lfsr_q;
    end

    // OUTPUTS
    assign busy         = (state_q != BIST_IDLE);
    assign done         = done_q;
    assign fail         = fail_q;
    assign bist_en      = en_q;
    assign bist_select  = select_q;
    assign bist_write   = write_q;
    assign bist_read    = read_q;
    assign bist_addr    = bus_addr_q;
    assign bist_wdata   = wdata_q;
    assign bist_compare = compare_q;
    assign bist_expect  = expect_q;
    assign bist_clear   = clear_q;

endmodule
