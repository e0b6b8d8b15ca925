// Shift history, least-squares motion fit and the corrected planner offsets.
module trk_fit (
    input  logic        clk,
    input  logic        rst_n,

    // CONTROL FROM TRK_CTRL
    input  logic        enable,             // copied CTRL.ENABLE
    input  logic        hold,               // BIST: accept and offer nothing new
    input  logic        history_clear,
    input  logic        base_load,          // base = C
    input  logic        correction_zero,    // base = C = 0
    input  logic [15:0] gain_x,             // copied at strip start, Q8.8
    input  logic [15:0] gain_y,
    input  logic [15:0] gain_t,
    input  logic        push,
    input  logic        push_valid,
    input  logic [2:0]  push_strip,
    input  logic [15:0] push_sx,            // Q8
    input  logic [15:0] push_sy,

    // PLANNER
    input  logic        plan_in_valid,
    output logic        plan_in_ready,
    input  logic [47:0] plan_in_data,
    output logic        plan_out_valid,
    input  logic        plan_out_ready,
    output logic [47:0] plan_out_data,

    // STATUS
    output logic [7:0]  history_valid,      // bit 0 newest
    output logic [15:0] last_sx,
    output logic [15:0] last_sy,
    output logic [2:0]  last_strip,
    output logic        last_valid,
    output logic [15:0] corr_x,
    output logic [15:0] corr_y,
    output logic [15:0] corr_t,
    output logic        busy
);

    function automatic logic [15:0] sat16(input logic signed [31:0] value);
        if (value > 32'sd32767) begin
            return 16'h7FFF;
        end else if (value < -32'sd32768) begin
            return 16'h8000;
        end else begin
            return value[15:0];
        end
    endfunction

    // HISTORY
    logic [7:0]  hist_valid_q;
    logic [2:0]  hist_strip_q [8];
    logic [15:0] hist_sx_q [8];
    logic [15:0] hist_sy_q [8];

    always_ff @(posedge clk) begin
        if (!rst_n || history_clear) begin
            hist_valid_q <= '0;
            for (int i = 0; i < 8; i++) begin
                hist_strip_q[i] <= '0;
                hist_sx_q[i]    <= '0;
                hist_sy_q[i]    <= '0;
            end
        end else if (push) begin
            hist_valid_q <= {hist_valid_q[6:0], push_valid};
            hist_strip_q[0] <= push_strip;
            hist_sx_q[0]    <= push_sx;
            hist_sy_q[0]    <= push_sy;
            for (int i = 1; i < 8; i++) begin
                hist_strip_q[i] <= hist_strip_q[i-1];
                hist_sx_q[i]    <= hist_sx_q[i-1];
                hist_sy_q[i]    <= hist_sy_q[i-1];
            end
        end
    end

    // FIT SEQUENCE
    // Each quotient goes straight into its gain product, so the divider holds it meanwhile.
    typedef enum logic [3:0] {
        FIT_IDLE,
        FIT_SUM,
        FIT_CHECK,
        FIT_DIV_X,
        FIT_MUL_GX,
        FIT_DIV_Y,
        FIT_MUL_GY,
        FIT_MUL_N,
        FIT_MUL_K,
        FIT_DEN,
        FIT_DIV_T,
        FIT_MUL_GT,
        FIT_COMMIT
    } fit_state_t;

    fit_state_t  state_q;
    logic        launched_q;                // the unit of this step has been started
    logic [3:0]  index_q;                   // history entry, then two cycles to drain the sums

    logic [3:0]  n_q;                       // valid entries
    logic [7:0]  strips_seen_q;             // strip positions among them
    logic signed [18:0] sum_sx_q;
    logic signed [18:0] sum_sy_q;
    logic signed [21:0] sum_ksx_q;
    logic [5:0]  sum_k_q;
    logic [8:0]  sum_kk_q;

    logic signed [25:0] n_ksx_q;            // n * sum(k * sx)
    logic signed [25:0] numerator_q;
    logic [11:0] denominator_q;
    logic [15:0] new_x_q;
    logic [15:0] new_y_q;

    logic [15:0] base_x_q;
    logic [15:0] base_y_q;
    logic [15:0] base_t_q;
    logic [15:0] corr_x_q;
    logic [15:0] corr_y_q;
    logic [15:0] corr_t_q;

    logic        abort;
    logic        torsion;
    logic        entry_valid_q;
    logic [2:0]  entry_strip_q;
    logic signed [15:0] entry_sx_q;
    logic signed [15:0] entry_sy_q;
    logic        ksx_valid_q;
    logic signed [18:0] ksx_q;              // k * sx of the entry a cycle earlier

    assign abort   = history_clear || base_load || correction_zero;
    assign torsion = (strips_seen_q & (strips_seen_q - 8'd1)) != 8'd0;

    // shared units
    logic               div_start;
    logic signed [25:0] div_dividend;
    logic        [11:0] div_divisor;
    logic               div_done;
    logic signed [25:0] div_quotient;
    logic               mul_start;
    logic signed [21:0] mul_multiplicand;
    logic signed [15:0] mul_multiplier;
    logic               mul_done;
    logic signed [33:0] mul_product;

    trk_fit_div u_div (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (div_start),
        .dividend (div_dividend),
        .divisor  (div_divisor),
        .done     (div_done),
        .quotient (div_quotient)
    );

    trk_fit_mul u_mul (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (mul_start),
        .multiplicand (mul_multiplicand),
        .multiplier   (mul_multiplier),
        .done         (mul_done),
        .product      (mul_product)
    );

    logic [15:0] quotient16;

    assign quotient16 = sat16(32'(div_quotient));

    always_comb begin
        div_start        = 1'b0;
        div_dividend     = 26'(sum_sx_q);
        div_divisor      = {8'd0, n_q};
        mul_start        = 1'b0;
        mul_multiplicand = 22'($signed(quotient16));
        mul_multiplier   = $signed(gain_x);
        case (state_q)
            FIT_DIV_X: begin
                div_start = !launched_q;
            end
            FIT_MUL_GX: begin
                mul_start = !launched_q;
            end
            FIT_DIV_Y: begin
                div_start    = !launched_q;
                div_dividend = 26'(sum_sy_q);
            end
            FIT_MUL_GY: begin
                mul_start      = !launched_q;
                mul_multiplier = $signed(gain_y);
            end
            FIT_MUL_N: begin
                mul_start        = !launched_q;
                mul_multiplicand = sum_ksx_q;
                mul_multiplier   = {12'd0, n_q};
            end
            FIT_MUL_K: begin
                mul_start        = !launched_q;
                mul_multiplicand = 22'(sum_sx_q);
                mul_multiplier   = {10'd0, sum_k_q};
            end
            FIT_DIV_T: begin
                div_start    = !launched_q;
                div_dividend = numerator_q;
                div_divisor  = denominator_q;
            end
            FIT_MUL_GT: begin
                mul_start      = !launched_q;
                mul_multiplier = $signed(gain_t);
            end
            default: begin
            end
        endcase
    end

    // gain product >>> 8, added to the base
    // The base of a step is registered while its product runs, to keep the
    // selection out of the adder path.
    logic [15:0] base_sel_q;
    logic signed [24:0] with_base;
    logic [15:0] corrected;

    always_ff @(posedge clk) begin
        case (state_q)
            FIT_MUL_GY: base_sel_q <= base_y_q;
            FIT_MUL_GT: base_sel_q <= base_t_q;
            default:    base_sel_q <= base_x_q;
        endcase
    end

    assign with_base = 25'(mul_product >>> 8) + 25'($signed(base_sel_q));
    assign corrected = sat16(32'(with_base));

    logic is_div_step;
    logic step_done;

    assign is_div_step = (state_q == FIT_DIV_X) || (state_q == FIT_DIV_Y) || (state_q == FIT_DIV_T);
    assign step_done   = launched_q && (is_div_step ? div_done : mul_done);

    always_ff @(posedge clk) begin
        if (!rst_n || abort) begin
            state_q    <= FIT_IDLE;
            launched_q <= 1'b0;
            index_q    <= '0;
        end else if (push) begin
            state_q    <= FIT_SUM;
            launched_q <= 1'b0;
            index_q    <= '0;
        end else begin
            case (state_q)
                FIT_IDLE: begin
                end
                FIT_SUM: begin
                    index_q <= index_q + 4'd1;
                    if (index_q == 4'd9) begin
                        state_q <= FIT_CHECK;
                    end
                end
                FIT_CHECK: begin
                    // with no valid entry the correction is held
                    state_q <= (n_q == 4'd0) ? FIT_IDLE : FIT_DIV_X;
                end
                FIT_DEN: begin
                    state_q <= FIT_DIV_T;
                end
                FIT_COMMIT: begin
                    state_q <= FIT_IDLE;
                end
                default: begin
                    launched_q <= 1'b1;
                    if (step_done) begin
                        launched_q <= 1'b0;
                        case (state_q)
                            FIT_DIV_X:  state_q <= FIT_MUL_GX;
                            FIT_MUL_GX: state_q <= FIT_DIV_Y;
                            FIT_DIV_Y:  state_q <= FIT_MUL_GY;
                            FIT_MUL_GY: state_q <= torsion ? FIT_MUL_N : FIT_COMMIT;
                            FIT_MUL_N:  state_q <= FIT_MUL_K;
                            FIT_MUL_K:  state_q <= FIT_DEN;
                            FIT_DIV_T:  state_q <= FIT_MUL_GT;
                            default:    state_q <= FIT_IDLE;
                        endcase
                    end
                end
            endcase
        end
    end

    // sums over the valid entries
    // The entry is registered out of the history, and k * sx once more before its sum,
    // so the sum phase runs two cycles past the last entry. A push clears the stages,
    // so no entry of an earlier fit reaches the new sums.
    always_ff @(posedge clk) begin
        if (!rst_n || abort || push) begin
            entry_valid_q <= 1'b0;
            ksx_valid_q   <= 1'b0;
        end else begin
            entry_valid_q <= (state_q == FIT_SUM) && !index_q[3] && hist_valid_q[index_q[2:0]];
            ksx_valid_q   <= entry_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        entry_strip_q <= hist_strip_q[index_q[2:0]];
        entry_sx_q    <= $signed(hist_sx_q[index_q[2:0]]);
        entry_sy_q    <= $signed(hist_sy_q[index_q[2:0]]);
        ksx_q         <= $signed({16'd0, entry_strip_q}) * 19'(entry_sx_q);
    end

    always_ff @(posedge clk) begin
        if (push) begin
            n_q           <= '0;
            strips_seen_q <= '0;
            sum_sx_q      <= '0;
            sum_sy_q      <= '0;
            sum_k_q       <= '0;
            sum_kk_q      <= '0;
        end else if (entry_valid_q) begin
            n_q                          <= n_q + 4'd1;
            strips_seen_q[entry_strip_q] <= 1'b1;
            sum_sx_q                     <= sum_sx_q + 19'(entry_sx_q);
            sum_sy_q                     <= sum_sy_q + 19'(entry_sy_q);
            sum_k_q                      <= sum_k_q + 6'(entry_strip_q);
            sum_kk_q                     <= sum_kk_q + 9'(entry_strip_q * entry_strip_q);
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            sum_ksx_q <= '0;
        end else if (ksx_valid_q) begin
            sum_ksx_q <= sum_ksx_q + 22'(ksx_q);
        end
    end

    // step results
    always_ff @(posedge clk) begin
        if (step_done) begin
            case (state_q)
                FIT_MUL_GX: new_x_q     <= corrected;
                FIT_MUL_GY: new_y_q     <= corrected;
                FIT_MUL_N:  n_ksx_q     <= 26'(mul_product);
                FIT_MUL_K:  numerator_q <= n_ksx_q - 26'(mul_product);
                default: begin
                end
            endcase
        end
        if (state_q == FIT_DEN) begin
            denominator_q <= 12'({8'd0, n_q} * {3'd0, sum_kk_q}) - 12'({6'd0, sum_k_q} * {6'd0, sum_k_q});
        end
    end

    // CORRECTION AND BASE
    // The three fields change together, in the cycle the last product is ready.
    logic commit;

    assign commit = (state_q == FIT_COMMIT) || (step_done && state_q == FIT_MUL_GT);

    always_ff @(posedge clk) begin
        if (!rst_n || correction_zero) begin
            base_x_q <= '0;
            base_y_q <= '0;
            base_t_q <= '0;
            corr_x_q <= '0;
            corr_y_q <= '0;
            corr_t_q <= '0;
        end else if (base_load) begin
            base_x_q <= corr_x_q;
            base_y_q <= corr_y_q;
            base_t_q <= corr_t_q;
        end else if (commit) begin
            corr_x_q <= new_x_q;
            corr_y_q <= new_y_q;
            if (state_q == FIT_MUL_GT) begin
                corr_t_q <= corrected;
            end
        end
    end

    // PLANNER PATH
    // Offsets enter a two-entry queue as they arrive, so plan_in_ready comes from
    // flops only, and the correction in force is added as an offset moves to the
    // output register.
    logic [47:0] queue_q [2];
    logic        write_slot_q;
    logic        read_slot_q;
    logic [1:0]  queue_count_q;
    logic        out_valid_q;
    logic [47:0] out_data_q;
    logic        hold_q;

    logic        in_fire;
    logic        out_fire;
    logic        move;
    logic [47:0] head;
    logic [47:0] head_corrected;

    assign in_fire  = plan_in_valid && plan_in_ready;
    assign out_fire = plan_out_valid && plan_out_ready;
    assign move     = (queue_count_q != 2'd0) && (!out_valid_q || out_fire) && !hold_q;
    assign head     = queue_q[read_slot_q];

    always_comb begin
        head_corrected = head;
        // the correction is zeroed in the cycle after tracking is switched on
        if (enable && !correction_zero) begin
            head_corrected[15:0]  = sat16(32'($signed(head[15:0])) + 32'($signed(corr_x_q)));
            head_corrected[31:16] = sat16(32'($signed(head[31:16])) + 32'($signed(corr_y_q)));
            head_corrected[47:32] = sat16(32'($signed(head[47:32])) + 32'($signed(corr_t_q)));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_q        <= 1'b0;
            write_slot_q  <= 1'b0;
            read_slot_q   <= 1'b0;
            queue_count_q <= '0;
            out_valid_q   <= 1'b0;
        end else begin
            hold_q <= hold;
            if (in_fire) begin
                write_slot_q <= !write_slot_q;
            end
            if (move) begin
                read_slot_q <= !read_slot_q;
            end
            queue_count_q <= queue_count_q + {1'b0, in_fire} - {1'b0, move};
            if (move) begin
                out_valid_q <= 1'b1;
            end else if (out_fire) begin
                out_valid_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (in_fire) begin
            queue_q[write_slot_q] <= plan_in_data;
        end
        if (move) begin
            out_data_q <= head_corrected;
        end
    end

    assign plan_in_ready  = rst_n && (queue_count_q != 2'd2) && !hold_q;
    // An offset already offered at BIST entry stays valid until it is taken, as the
    // handshake requires; nothing new moves up until BIST ends.
    assign plan_out_valid = rst_n && out_valid_q;
    assign plan_out_data  = out_data_q;

    // STATUS
    assign history_valid = hist_valid_q;
    assign last_sx       = hist_sx_q[0];
    assign last_sy       = hist_sy_q[0];
    assign last_strip    = hist_strip_q[0];
    assign last_valid    = hist_valid_q[0];
    assign corr_x        = corr_x_q;
    assign corr_y        = corr_y_q;
    assign corr_t        = corr_t_q;
    assign busy          = (state_q != FIT_IDLE);

endmodule
