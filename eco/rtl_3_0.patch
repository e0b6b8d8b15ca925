# Release 3.0's RTL change since release 2.0: the pipeline stages of the 120 MHz grade. rtl/ holds
# release 3.0's RTL, and make rtl-2.0 takes this patch back from a copy to give release 2.0's,
# which eco/rtl_2_0.sha256 holds.
diff --git a/rtl/trk_bfly.sv b/rtl/trk_bfly.sv
index 11e9520..7a4b23d 100644
--- a/rtl/trk_bfly.sv
+++ b/rtl/trk_bfly.sv
@@ -11,35 +11,25 @@ module trk_bfly (
     input  logic signed [15:0] b_im,
     input  logic signed [15:0] w_re,
     input  logic signed [15:0] w_im,
-    output logic signed [15:0] lo_re,
+    output logic signed [15:0] lo_re,       // five cycles after the inputs
     output logic signed [15:0] lo_im,
     output logic signed [15:0] hi_re,
     output logic signed [15:0] hi_im,
     output logic [16:0]        out_max      // largest |component| written, one cycle after the outputs
 );
 
-    localparam logic signed [33:0] ROUND = 34'sd8192;
+    localparam logic signed [25:0] ROUND = 26'sd8192;
 
-    function automatic logic signed [15:0] sat16(input logic signed [21:0] value);
-        if (value > 22'sd32767) begin
+    function automatic logic signed [15:0] sat16(input logic signed [33:0] value);
+        if (value > 34'sd32767) begin
             return 16'sh7fff;
-        end else if (value < -22'sd32768) begin
+        end else if (value < -34'sd32768) begin
             return 16'sh8000;
         end else begin
             return value[15:0];
         end
     endfunction
 
-    function automatic logic signed [20:0] clamp21(input logic signed [33:0] value);
-        if (value > 34'sd1048575) begin
-            return 21'sh0fffff;
-        end else if (value < -34'sd1048576) begin
-            return 21'sh100000;
-        end else begin
-            return value[20:0];
-        end
-    endfunction
-
     function automatic logic [16:0] magnitude(input logic signed [15:0] value);
         logic signed [16:0] wide;
         wide = {value[15], value};
@@ -73,11 +63,17 @@ module trk_bfly (
         k0 <= k;
     end
 
-    // STAGE 1: PRODUCTS
-    logic signed [31:0] p_rr;
-    logic signed [31:0] p_ii;
-    logic signed [31:0] p_ri;
-    logic signed [31:0] p_ir;
+    // STAGE 1: PARTIAL PRODUCTS
+    // Each product is split at bit 8 of the twiddle, b * w = 256 * (b * w[15:8]) + b * w[7:0],
+    // so that no multiplier is wider than 16 x 8.
+    logic signed [23:0] rr_high;
+    logic signed [23:0] ii_high;
+    logic signed [23:0] ri_high;
+    logic signed [23:0] ir_high;
+    logic signed [23:0] rr_low;
+    logic signed [23:0] ii_low;
+    logic signed [23:0] ri_low;
+    logic signed [23:0] ir_low;
     logic signed [15:0] a1_re;
     logic signed [15:0] a1_im;
     logic               product1;
@@ -85,10 +81,14 @@ module trk_bfly (
     logic [4:0]         k1;
 
     always_ff @(posedge clk) begin
-        p_rr <= b0_re * w0_re;
-        p_ii <= b0_im * w0_im;
-        p_ri <= b0_re * w0_im;
-        p_ir <= b0_im * w0_re;
+        rr_high <= b0_re * $signed(w0_re[15:8]);
+        ii_high <= b0_im * $signed(w0_im[15:8]);
+        ri_high <= b0_re * $signed(w0_im[15:8]);
+        ir_high <= b0_im * $signed(w0_re[15:8]);
+        rr_low <= 24'(b0_re * $signed({1'b0, w0_re[7:0]}));
+        ii_low <= 24'(b0_im * $signed({1'b0, w0_im[7:0]}));
+        ri_low <= 24'(b0_re * $signed({1'b0, w0_im[7:0]}));
+        ir_low <= 24'(b0_im * $signed({1'b0, w0_re[7:0]}));
         a1_re <= a0_re;
         a1_im <= a0_im;
         product1 <= product0;
@@ -96,65 +96,111 @@ module trk_bfly (
         k1 <= k0;
     end
 
-    // STAGE 2: PRODUCT SUMS
-    logic signed [33:0] q_re;
-    logic signed [33:0] q_im;
+    // STAGE 2: HIGH AND LOW SUMS
+    logic signed [24:0] high_re;
+    logic signed [24:0] high_im;
+    logic signed [25:0] low_re;
+    logic signed [25:0] low_im;
     logic signed [15:0] a2_re;
     logic signed [15:0] a2_im;
     logic               product2;
-    logic [4:0]         shift2;
-    logic signed [33:0] round1;
+    logic [4:0]         k2;
+    logic signed [25:0] round1;
 
-    assign round1 = product1 ? 34'sd0 : ROUND;
+    assign round1 = product1 ? 26'sd0 : ROUND;
 
     always_ff @(posedge clk) begin
         if (conj1) begin
-            q_re <= 34'(p_rr) + 34'(p_ii) + round1;
-            q_im <= 34'(p_ir) - 34'(p_ri) + round1;
+            high_re <= 25'(rr_high) + 25'(ii_high);
+            high_im <= 25'(ir_high) - 25'(ri_high);
+            low_re <= 26'(rr_low) + 26'(ii_low) + round1;
+            low_im <= 26'(ir_low) - 26'(ri_low) + round1;
         end else begin
-            q_re <= 34'(p_rr) - 34'(p_ii) + round1;
-            q_im <= 34'(p_ri) + 34'(p_ir) + round1;
+            high_re <= 25'(rr_high) - 25'(ii_high);
+            high_im <= 25'(ri_high) + 25'(ir_high);
+            low_re <= 26'(rr_low) - 26'(ii_low) + round1;
+            low_im <= 26'(ri_low) + 26'(ir_low) + round1;
         end
         a2_re <= a1_re;
         a2_im <= a1_im;
         product2 <= product1;
-        shift2 <= product1 ? k1 : 5'd14;
+        k2 <= k1;
+    end
+
+    // STAGE 3: PRODUCT SUMS
+    logic signed [33:0] q_re;
+    logic signed [33:0] q_im;
+    logic signed [15:0] a3_re;
+    logic signed [15:0] a3_im;
+    logic               product3;
+    logic [4:0]         k3;
+
+    always_ff @(posedge clk) begin
+        q_re <= (34'(high_re) <<< 8) + 34'(low_re);
+        q_im <= (34'(high_im) <<< 8) + 34'(low_im);
+        a3_re <= a2_re;
+        a3_im <= a2_im;
+        product3 <= product2;
+        k3 <= k2;
     end
 
-    // STAGE 3: SCALE, SUM AND DIFFERENCE
+    // STAGE 4: SCALE, SUM AND DIFFERENCE
+    // A butterfly's sum fits 21 bits after its fixed shift of 14, so only the product, whose
+    // a is zero, needs the variable shift. The two are formed side by side and selected.
     logic signed [20:0] t_re;
     logic signed [20:0] t_im;
-    logic               product3;
+    logic signed [33:0] scaled_re;
+    logic signed [33:0] scaled_im;
+    logic               product4;
 
-    assign t_re = clamp21(q_re >>> shift2);
-    assign t_im = clamp21(q_im >>> shift2);
+    assign t_re = 21'(q_re >>> 14);
+    assign t_im = 21'(q_im >>> 14);
+    assign scaled_re = q_re >>> k3;
+    assign scaled_im = q_im >>> k3;
 
     always_ff @(posedge clk) begin
-        lo_re <= sat16(22'(a2_re) + 22'(t_re));
-        lo_im <= sat16(22'(a2_im) + 22'(t_im));
-        hi_re <= sat16(22'(a2_re) - 22'(t_re));
-        hi_im <= sat16(22'(a2_im) - 22'(t_im));
-        product3 <= product2;
+        if (product3) begin
+            lo_re <= sat16(scaled_re);
+            lo_im <= sat16(scaled_im);
+        end else begin
+            lo_re <= sat16(34'(22'(a3_re) + 22'(t_re)));
+            lo_im <= sat16(34'(22'(a3_im) + 22'(t_im)));
+        end
+        hi_re <= sat16(34'(22'(a3_re) - 22'(t_re)));
+        hi_im <= sat16(34'(22'(a3_im) - 22'(t_im)));
+        product4 <= product3;
     end
 
-    // STAGE 4: OUTPUT MAXIMUM
+    // STAGE 5: OUTPUT MAXIMUM
     // A product writes only its lower output, whose negation may differ by one at -32768.
-    logic [16:0] max_lo;
-    logic [16:0] max_hi;
-    logic [16:0] mag_lo_re;
-    logic [16:0] mag_lo_im;
-    logic [16:0] mag_hi_re;
-    logic [16:0] mag_hi_im;
-
-    assign mag_lo_re = magnitude(lo_re);
-    assign mag_lo_im = magnitude(lo_im);
-    assign mag_hi_re = product3 ? 17'd0 : magnitude(hi_re);
-    assign mag_hi_im = product3 ? 17'd0 : magnitude(hi_im);
-    assign max_lo = (mag_lo_re > mag_lo_im) ? mag_lo_re : mag_lo_im;
-    assign max_hi = (mag_hi_re > mag_hi_im) ? mag_hi_re : mag_hi_im;
+    logic [3:0][16:0] mag;
+    logic [3:0]       wins;
+    logic [16:0]      largest;
+
+    assign mag[0] = magnitude(lo_re);
+    assign mag[1] = magnitude(lo_im);
+    assign mag[2] = product4 ? 17'd0 : magnitude(hi_re);
+    assign mag[3] = product4 ? 17'd0 : magnitude(hi_im);
+
+    // six comparisons side by side and a one-hot select, with ties to the lower index
+    always_comb begin
+        largest = 17'd0;
+        for (int i = 0; i < 4; i++) begin
+            wins[i] = 1'b1;
+            for (int j = 0; j < 4; j++) begin
+                if (j < i && mag[j] >= mag[i]) begin
+                    wins[i] = 1'b0;
+                end
+                if (j > i && mag[j] > mag[i]) begin
+                    wins[i] = 1'b0;
+                end
+            end
+            largest = largest | (wins[i] ? mag[i] : 17'd0);
+        end
+    end
 
     always_ff @(posedge clk) begin
-        out_max <= (max_lo > max_hi) ? max_lo : max_hi;
+        out_max <= largest;
     end
 
 endmodule
diff --git a/rtl/trk_ctrl.sv b/rtl/trk_ctrl.sv
index 914d251..6877295 100644
--- a/rtl/trk_ctrl.sv
+++ b/rtl/trk_ctrl.sv
@@ -131,6 +131,7 @@ module trk_ctrl (
     logic        seen_busy_q;
     logic [1:0]  exit_count_q;
 
+    logic        copy_q;                    // strip start seen, configuration copy next
     logic        enable_q;
     logic [15:0] gain_x_q;
     logic [15:0] gain_y_q;
@@ -286,6 +287,7 @@ module trk_ctrl (
             go_q         <= 1'b0;
             seen_busy_q  <= 1'b0;
             exit_count_q <= '0;
+            copy_q       <= 1'b0;
             enable_q     <= 1'b0;
             gain_x_q     <= 16'h0100;
             gain_y_q     <= 16'h0100;
@@ -334,7 +336,10 @@ module trk_ctrl (
             end
 
             // configuration copy at a strip start
-            if (take_strip || pass_strip || take_capture) begin
+            // The copy is taken a cycle after the decision, from a registered strobe, because
+            // the decision waits on the engine's idle and the load enable fans out to 81 flops.
+            copy_q <= take_strip || pass_strip || take_capture;
+            if (copy_q) begin
                 enable_q   <= cfg_enable;
                 gain_x_q   <= cfg_gain_x;
                 gain_y_q   <= cfg_gain_y;
@@ -475,10 +480,10 @@ module trk_ctrl (
             beat_valid_q      <= take_beat;
             push_q            <= strip_result;
             base_load_q       <= (state_q == CTRL_CAPTURE) && take_beat && last_beat;
-            correction_zero_q <= (take_strip || pass_strip || take_capture) && cfg_enable && !enable_q;
+            correction_zero_q <= copy_q && cfg_enable && !enable_q;
             // The history clears on the exit's last edge, with MBIST_ACTIVE, so STATUS never shows
             // it valid outside BIST.
-            history_clear_q   <= ((take_strip || pass_strip || take_capture) && (cfg_enable != enable_q))
+            history_clear_q   <= (copy_q && (cfg_enable != enable_q))
                                  || ((state_q == CTRL_CAPTURE) && take_beat && last_beat)
                                  || ((state_q == CTRL_BIST_EXIT) && exit_count_q == 2'd1);
         end
diff --git a/rtl/trk_fft.sv b/rtl/trk_fft.sv
index 8acbc07..890097c 100644
--- a/rtl/trk_fft.sv
+++ b/rtl/trk_fft.sv
@@ -203,8 +203,8 @@ module trk_fft #(
     logic        group_last;
     logic [4:0]  row;
     logic [10:0] word;
-    logic [12:0] stage_valid;
-    group_t      stage [13];
+    logic [13:0] stage_valid;
+    group_t      stage [14];
     logic        drained;
     logic [1:0]  sh_next;
     logic [4:0]  k_next;
@@ -247,7 +247,7 @@ module trk_fft #(
         endcase
     end
 
-    assign drained = stage_valid[12] && stage[12].last;
+    assign drained = stage_valid[13] && stage[13].last;
     assign sh_next = shift_for(pass_max);
     assign k_next = (bit_length(pass_max) + bit_length(band_max) + 5'd1 > 5'd15) ? bit_length(pass_max) + bit_length(band_max) + 5'd1 - 5'd15 : 5'd0;
     assign job_end = job_band ? (pass == 5'd12) : (pass == 5'd25);
@@ -352,19 +352,20 @@ module trk_fft #(
 
     // GROUP PIPELINE
     // Stage 0 issues the pixel reads of a window pass, stage 3 the reads of
-    // every other pass, stage 7 enters the butterflies, stage 11 writes and
-    // stage 12 adds the butterflies' maxima to the pass maximum.
+    // every other pass, stage 7 enters the butterflies, stage 12 writes and
+    // stage 13 adds the butterflies' maxima to the pass maximum. A pass ends only
+    // once its last group has left stage 13, so the next pass's shift sees all of it.
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            stage_valid <= 13'd0;
+            stage_valid <= 14'd0;
         end else begin
-            stage_valid <= {stage_valid[11:0], state == S_RUN};
+            stage_valid <= {stage_valid[12:0], state == S_RUN};
         end
     end
 
     always_ff @(posedge clk) begin
         stage[0] <= {phase, group_last, word};
-        for (int i = 1; i < 13; i++) begin
+        for (int i = 1; i < 14; i++) begin
             stage[i] <= stage[i - 1];
         end
     end
@@ -467,7 +468,11 @@ module trk_fft #(
     logic [N_BFLY-1:0][15:0] hi_im;
     logic [N_BFLY-1:0][16:0] lane_max;
 
-    assign bank7 = ^stage[7].word;
+    // bank parity one stage early, to keep it off the lanes' input path
+    always_ff @(posedge clk) begin
+        bank7 <= ^stage[6].word;
+    end
+
     assign row7 = stage[7].word[9];
     assign product_pass = (info.kind == KIND_PRODUCT);
 
@@ -557,7 +562,7 @@ module trk_fft #(
         logic [31:0] held_hi;
 
         always_ff @(posedge clk) begin
-            if (!stage[11].phase) begin
+            if (!stage[12].phase) begin
                 held_lo <= {lo_im[0], lo_re[0]};
                 held_hi <= {hi_im[0], hi_re[0]};
             end
@@ -570,43 +575,46 @@ module trk_fft #(
     end
 
     // WRITE REQUESTS
-    logic        write11;
-    logic [10:0] word11;
-    logic [9:0]  pair11;
-    logic        bank11;
-    logic [3:0]  flip11;
-    logic [63:0] lower11;
-    logic [63:0] upper11;
-
-    assign write11 = stage_valid[11] && (PHASES == 1 || stage[11].phase);
-    assign word11 = stage[11].word;
-    assign flip11 = (info.kind == KIND_COLUMN) ? 4'(info.bit_index) + 4'd6 : ((info.bit_index == 3'd0) ? 4'd0 : 4'(info.bit_index) - 4'd1);
-    assign pair11 = word11[10:1] ^ 10'((11'd1 << flip11) >> 1);
-    assign bank11 = ^word11;
+    logic        write12;
+    logic [10:0] word12;
+    logic [9:0]  pair12;
+    logic        bank12;
+    logic [3:0]  flip12;
+    logic [63:0] lower12;
+    logic [63:0] upper12;
+
+    always_ff @(posedge clk) begin
+        bank12 <= ^stage[11].word;
+    end
+
+    assign write12 = stage_valid[12] && (PHASES == 1 || stage[12].phase);
+    assign word12 = stage[12].word;
+    assign flip12 = (info.kind == KIND_COLUMN) ? 4'(info.bit_index) + 4'd6 : ((info.bit_index == 3'd0) ? 4'd0 : 4'(info.bit_index) - 4'd1);
+    assign pair12 = word12[10:1] ^ 10'((11'd1 << flip12) >> 1);
 
     always_comb begin
-        lower11 = {slot_lo[1], slot_lo[0]};
-        upper11 = {slot_hi[1], slot_hi[0]};
+        lower12 = {slot_lo[1], slot_lo[0]};
+        upper12 = {slot_hi[1], slot_hi[0]};
         if (info.kind == KIND_ROW && info.bit_index == 3'd0) begin
-            lower11 = {slot_hi[0], slot_lo[0]};
-            upper11 = {slot_hi[1], slot_lo[1]};
+            lower12 = {slot_hi[0], slot_lo[0]};
+            upper12 = {slot_hi[1], slot_lo[1]};
         end
     end
 
     always_comb begin
         wr_en = 2'b00;
         wr_buffer = info.dest;
-        wr_addr0 = bank11 ? pair11 : word11[10:1];
-        wr_addr1 = bank11 ? word11[10:1] : pair11;
-        wr_data0 = bank11 ? upper11 : lower11;
-        wr_data1 = bank11 ? lower11 : upper11;
-        if (write11) begin
+        wr_addr0 = bank12 ? pair12 : word12[10:1];
+        wr_addr1 = bank12 ? word12[10:1] : pair12;
+        wr_data0 = bank12 ? upper12 : lower12;
+        wr_data1 = bank12 ? lower12 : upper12;
+        if (write12) begin
             if (info.kind == KIND_PRODUCT) begin
-                wr_en = bank11 ? 2'b10 : 2'b01;
-                wr_addr0 = word11[10:1];
-                wr_addr1 = word11[10:1];
-                wr_data0 = lower11;
-                wr_data1 = lower11;
+                wr_en = bank12 ? 2'b10 : 2'b01;
+                wr_addr0 = word12[10:1];
+                wr_addr1 = word12[10:1];
+                wr_data0 = lower12;
+                wr_data1 = lower12;
             end else begin
                 wr_en = 2'b11;
             end
@@ -614,20 +622,33 @@ module trk_fft #(
     end
 
     // PEAK FEED
-    assign feed_valid = write11 && info.peak;
+    assign feed_valid = write12 && info.peak;
     assign feed_sample = {slot_hi[1], slot_hi[0], slot_lo[1], slot_lo[0]};
-    assign feed_row = word11[10:6];
-    assign feed_cg = word11[4:0];
+    assign feed_row = word12[10:6];
+    assign feed_cg = word12[4:0];
 
     // PASS MAXIMUM
-    logic [16:0] cycle_max;
+    // The running maximum and every lane's are compared pairwise side by side, and the
+    // largest is selected one-hot, which keeps one comparator on the path at any unit count.
+    logic [N_BFLY:0][16:0] candidate;
+    logic [N_BFLY:0]       wins;
+    logic [16:0]           largest;
+
+    assign candidate = {lane_max, pass_max};
 
     always_comb begin
-        cycle_max = 17'd0;
-        for (int j = 0; j < N_BFLY; j++) begin
-            if (lane_max[j] > cycle_max) begin
-                cycle_max = lane_max[j];
+        largest = 17'd0;
+        for (int i = 0; i <= N_BFLY; i++) begin
+            wins[i] = 1'b1;
+            for (int j = 0; j <= N_BFLY; j++) begin
+                if (j < i && candidate[j] >= candidate[i]) begin
+                    wins[i] = 1'b0;
+                end
+                if (j > i && candidate[j] > candidate[i]) begin
+                    wins[i] = 1'b0;
+                end
             end
+            largest = largest | (wins[i] ? candidate[i] : 17'd0);
         end
     end
 
@@ -636,8 +657,8 @@ module trk_fft #(
             pass_max <= 17'd0;
         end else if (state == S_NEXT || state == S_IDLE || state == S_MEAN) begin
             pass_max <= 17'd0;
-        end else if (stage_valid[12] && cycle_max > pass_max) begin
-            pass_max <= cycle_max;
+        end else if (stage_valid[13]) begin
+            pass_max <= largest;
         end
     end
 
diff --git a/rtl/trk_fit.sv b/rtl/trk_fit.sv
index 7145a33..a015515 100644
--- a/rtl/trk_fit.sv
+++ b/rtl/trk_fit.sv
@@ -95,7 +95,7 @@ module trk_fit (
 
     fit_state_t  state_q;
     logic        launched_q;                // the unit of this step has been started
-    logic [2:0]  index_q;
+    logic [3:0]  index_q;                   // history entry, then two cycles to drain the sums
 
     logic [3:0]  n_q;                       // valid entries
     logic [7:0]  strips_seen_q;             // strip positions among them
@@ -120,21 +120,16 @@ module trk_fit (
 
     logic        abort;
     logic        torsion;
-    logic        entry_valid;
-    logic [2:0]  entry_strip;
-    logic signed [15:0] entry_sx;
-    logic signed [15:0] entry_sy;
-    logic signed [18:0] entry_ksx;
+    logic        entry_valid_q;
+    logic [2:0]  entry_strip_q;
+    logic signed [15:0] entry_sx_q;
+    logic signed [15:0] entry_sy_q;
+    logic        ksx_valid_q;
+    logic signed [18:0] ksx_q;              // k * sx of the entry a cycle earlier
 
     assign abort   = history_clear || base_load || correction_zero;
     assign torsion = (strips_seen_q & (strips_seen_q - 8'd1)) != 8'd0;
 
-    assign entry_valid = hist_valid_q[index_q];
-    assign entry_strip = hist_strip_q[index_q];
-    assign entry_sx    = $signed(hist_sx_q[index_q]);
-    assign entry_sy    = $signed(hist_sy_q[index_q]);
-    assign entry_ksx   = $signed({16'd0, entry_strip}) * 19'(entry_sx);
-
     // shared units
     logic               div_start;
     logic signed [25:0] div_dividend;
@@ -255,8 +250,8 @@ module trk_fit (
                 FIT_IDLE: begin
                 end
                 FIT_SUM: begin
-                    index_q <= index_q + 3'd1;
-                    if (index_q == 3'd7) begin
+                    index_q <= index_q + 4'd1;
+                    if (index_q == 4'd9) begin
                         state_q <= FIT_CHECK;
                     end
                 end
@@ -291,23 +286,49 @@ module trk_fit (
     end
 
     // sums over the valid entries
+    // The entry is registered out of the history, and k * sx once more before its sum,
+    // so the sum phase runs two cycles past the last entry. A push clears the stages,
+    // so no entry of an earlier fit reaches the new sums.
+    always_ff @(posedge clk) begin
+        if (!rst_n || abort || push) begin
+            entry_valid_q <= 1'b0;
+            ksx_valid_q   <= 1'b0;
+        end else begin
+            entry_valid_q <= (state_q == FIT_SUM) && !index_q[3] && hist_valid_q[index_q[2:0]];
+            ksx_valid_q   <= entry_valid_q;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        entry_strip_q <= hist_strip_q[index_q[2:0]];
+        entry_sx_q    <= $signed(hist_sx_q[index_q[2:0]]);
+        entry_sy_q    <= $signed(hist_sy_q[index_q[2:0]]);
+        ksx_q         <= $signed({16'd0, entry_strip_q}) * 19'(entry_sx_q);
+    end
+
     always_ff @(posedge clk) begin
         if (push) begin
             n_q           <= '0;
             strips_seen_q <= '0;
             sum_sx_q      <= '0;
             sum_sy_q      <= '0;
-            sum_ksx_q     <= '0;
             sum_k_q       <= '0;
             sum_kk_q      <= '0;
-        end else if (state_q == FIT_SUM && entry_valid) begin
-            n_q                        <= n_q + 4'd1;
-            strips_seen_q[entry_strip] <= 1'b1;
-            sum_sx_q                   <= sum_sx_q + 19'(entry_sx);
-            sum_sy_q                   <= sum_sy_q + 19'(entry_sy);
-            sum_ksx_q                  <= sum_ksx_q + 22'(entry_ksx);
-            sum_k_q                    <= sum_k_q + 6'(entry_strip);
-            sum_kk_q                   <= sum_kk_q + 9'(entry_strip * entry_strip);
+        end else if (entry_valid_q) begin
+            n_q                          <= n_q + 4'd1;
+            strips_seen_q[entry_strip_q] <= 1'b1;
+            sum_sx_q                     <= sum_sx_q + 19'(entry_sx_q);
+            sum_sy_q                     <= sum_sy_q + 19'(entry_sy_q);
+            sum_k_q                      <= sum_k_q + 6'(entry_strip_q);
+            sum_kk_q                     <= sum_kk_q + 9'(entry_strip_q * entry_strip_q);
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (push) begin
+            sum_ksx_q <= '0;
+        end else if (ksx_valid_q) begin
+            sum_ksx_q <= sum_ksx_q + 22'(ksx_q);
         end
     end
 
diff --git a/rtl/trk_mbist.sv b/rtl/trk_mbist.sv
index 20d06d4..78dffd9 100644
--- a/rtl/trk_mbist.sv
+++ b/rtl/trk_mbist.sv
@@ -154,9 +154,10 @@ module trk_mbist (
                     end
                 end
 
+                // the wrappers' two-cycle compare sets their flags five cycles after the last read
                 BIST_DRAIN: begin
                     count_q <= count_q + 6'd1;
-                    if (count_q == 6'd5) begin
+                    if (count_q == 6'd6) begin
                         count_q      <= '0;
                         background_q <= !background_q;
                         if (!background_q) begin
diff --git a/rtl/trk_peak.sv b/rtl/trk_peak.sv
index b286c8b..f7cfa9a 100644
--- a/rtl/trk_peak.sv
+++ b/rtl/trk_peak.sv
@@ -40,10 +40,12 @@ module trk_peak (
         S_ABS,
         S_CHECK,
         S_DIVIDE,
+        S_OFFSET,
         S_RESULT
     } state_t;
 
     state_t state;
+    state_t state_next;
     logic   gated_clk;
     logic   pipe_busy;
     logic   clock_enable;
@@ -76,8 +78,14 @@ module trk_peak (
     assign rb_word = rb_bank_q[3] ? rd_data1 : rd_data0;
 
     // MAGNITUDES
+    // Three stages: selected operands, squares, sum. In the refinement the magnitudes
+    // of a read-back word stay until the next word.
     logic [3:0][31:0] unit_in;
+    logic [3:0][31:0] operand_q;
+    logic [3:0][30:0] square_re_q;
+    logic [3:0][30:0] square_im_q;
     logic [3:0][31:0] magnitude;
+    logic [1:0]       load_q;               // a sample or read-back word in the operand and square stages
     logic             unit_load;
 
     always_comb begin
@@ -88,19 +96,32 @@ module trk_peak (
         end
     end
 
-    // in the refinement the magnitudes of a read-back word stay until the next word
-    assign unit_load = feed_valid || rb_valid_q[3] || (state == S_IDLE);
+    always_ff @(posedge gated_clk) begin
+        if (!rst_n) begin
+            load_q <= 2'b00;
+        end else begin
+            load_q <= {load_q[0], feed_valid || rb_valid_q[3]};
+        end
+    end
+
+    assign unit_load = load_q[1] || (state == S_IDLE);
 
     for (genvar i = 0; i < 4; i++) begin : g_unit
         logic signed [15:0] re;
         logic signed [15:0] im;
 
-        assign re = unit_in[i][15:0];
-        assign im = unit_in[i][31:16];
+        assign re = operand_q[i][15:0];
+        assign im = operand_q[i][31:16];
+
+        always_ff @(posedge gated_clk) begin
+            operand_q[i] <= unit_in[i];
+            square_re_q[i] <= 31'(re * re);
+            square_im_q[i] <= 31'(im * im);
+        end
 
         always_ff @(posedge gated_clk) begin
             if (unit_load) begin
-                magnitude[i] <= 32'(re * re) + 32'(im * im);
+                magnitude[i] <= 32'(square_re_q[i]) + 32'(square_im_q[i]);
             end
         end
     end
@@ -113,6 +134,8 @@ module trk_peak (
         logic [4:0] cg;
     } tag_t;
 
+    logic [2:0]  tag_valid_q;              // sample in the operand, square and magnitude stages
+    tag_t        tag_q [3];
     logic        tag_valid;
     tag_t        tag;
     logic [3:0]  in_area;
@@ -139,11 +162,11 @@ module trk_peak (
 
     always_ff @(posedge gated_clk) begin
         if (!rst_n) begin
-            tag_valid <= 1'b0;
+            tag_valid_q <= 3'd0;
             pair_valid <= 2'b00;
             best_valid <= 1'b0;
         end else begin
-            tag_valid <= feed_valid;
+            tag_valid_q <= {tag_valid_q[1:0], feed_valid};
             pair_valid[0] <= tag_valid && (tag.in_area[0] || tag.in_area[1]);
             pair_valid[1] <= tag_valid && (tag.in_area[2] || tag.in_area[3]);
             best_valid <= |pair_valid;
@@ -151,9 +174,14 @@ module trk_peak (
     end
 
     always_ff @(posedge gated_clk) begin
-        tag <= {in_area, feed_row, feed_cg};
+        tag_q[0] <= {in_area, feed_row, feed_cg};
+        tag_q[1] <= tag_q[0];
+        tag_q[2] <= tag_q[1];
     end
 
+    assign tag_valid = tag_valid_q[2];
+    assign tag = tag_q[2];
+
     // pairs
     logic [1:0] take;
 
@@ -199,7 +227,7 @@ module trk_peak (
         end
     end
 
-    assign pipe_busy = tag_valid || (|pair_valid) || best_valid || (|rb_valid_q);
+    assign pipe_busy = (|tag_valid_q) || (|pair_valid) || best_valid || (|rb_valid_q) || (|load_q);
 
     // PEAK POSITION
     logic signed [5:0] dy;
@@ -256,7 +284,11 @@ module trk_peak (
     logic [1:0]         numerator;
     logic [1:0]         denominator;
     logic [2:0]         step;
-    logic [5:0]         quotient;
+    logic [7:0]         quotient;
+    logic               mode_sum_q;         // adder use of this cycle, decoded from the next state
+    logic               mode_abs_q;
+    logic               mode_check_q;
+    logic               mode_divide_q;
     logic               negative;
     logic signed [8:0]  fx;
     logic signed [8:0]  fy;
@@ -278,43 +310,38 @@ module trk_peak (
     assign denominator = axis ? ACC_Y2 : ACC_X2;
 
     always_comb begin
-        operand_a = accumulator[target];
-        operand_b = operand_m;
-        subtract = 1'b0;
-        case (state)
-            S_SUM: begin
-                if (!target[0]) begin
-                    subtract = (offset == 2'd0);
-                    if (offset == 2'd1) begin
-                        operand_b = 37'sd0;
-                    end
-                end else if (offset == 2'd1) begin
-                    operand_b = operand_m <<< 1;
-                end else begin
-                    subtract = 1'b1;
+        operand_a = accumulator[numerator] <<< 1;
+        operand_b = accumulator[denominator];
+        subtract = 1'b1;
+        if (mode_sum_q) begin
+            operand_a = accumulator[target];
+            operand_b = operand_m;
+            subtract = 1'b0;
+            if (!target[0]) begin
+                subtract = (offset == 2'd0);
+                if (offset == 2'd1) begin
+                    operand_b = 37'sd0;
                 end
-            end
-            S_ABS: begin
-                operand_a = 37'sd0;
-                operand_b = accumulator[numerator];
-                subtract = 1'b1;
-            end
-            S_CHECK: begin
-                operand_a = accumulator[numerator];
-                operand_b = accumulator[denominator];
+            end else if (offset == 2'd1) begin
+                operand_b = operand_m <<< 1;
+            end else begin
                 subtract = 1'b1;
             end
-            default: begin
-                operand_a = accumulator[numerator] <<< 1;
-                operand_b = accumulator[denominator];
-                subtract = 1'b1;
-            end
-        endcase
+        end else if (mode_abs_q) begin
+            operand_a = 37'sd0;
+            operand_b = accumulator[numerator];
+        end else if (mode_check_q) begin
+            operand_a = accumulator[numerator];
+        end
     end
 
     assign sum = operand_a + (subtract ? ~operand_b : operand_b) + 37'(subtract);
 
     // STATE MACHINE
+    // The settle and load counts cover the two magnitude stages ahead of the sum.
+    localparam logic [2:0] SETTLE_LAST = 3'd5;  // the search pipeline settles six cycles after the pass
+    localparam logic [2:0] LOAD_LAST = 3'd6;    // four cycles to the read data, three to its magnitudes
+
     logic       abandon;
     logic [2:0] wait_count;
     logic       not_positive;
@@ -323,9 +350,89 @@ module trk_peak (
     assign not_positive = accumulator[denominator][36] || (accumulator[denominator] == 37'd0);
     assign last_step = (step == 3'd6);
 
+    always_comb begin
+        state_next = state;
+        case (state)
+            S_IDLE: begin
+                if (refine_start) begin
+                    state_next = S_WAIT;
+                end
+            end
+            S_WAIT: begin
+                if (wait_count == SETTLE_LAST) begin
+                    state_next = S_EVAL;
+                end
+            end
+            S_EVAL: begin
+                state_next = (edge_peak || weak_peak) ? S_RESULT : S_READ;
+            end
+            S_READ: begin
+                state_next = S_LOAD;
+            end
+            S_LOAD: begin
+                if (wait_count == LOAD_LAST) begin
+                    state_next = S_SUM;
+                end
+            end
+            S_SUM: begin
+                if (target == 2'd3 && sample[0]) begin
+                    state_next = (word_count == 3'd5) ? S_ABS : S_READ;
+                end
+            end
+            S_ABS: begin
+                state_next = S_CHECK;
+            end
+            // a divisor that is not positive gives 0, a quotient of 128 or more saturates
+            S_CHECK: begin
+                state_next = (not_positive || !sum[36]) ? S_OFFSET : S_DIVIDE;
+            end
+            S_DIVIDE: begin
+                if (last_step) begin
+                    state_next = S_OFFSET;
+                end
+            end
+            S_OFFSET: begin
+                state_next = axis ? S_RESULT : S_ABS;
+            end
+            default: begin
+                state_next = S_IDLE;
+            end
+        endcase
+    end
+
     always_ff @(posedge gated_clk) begin
         if (!rst_n) begin
             state <= S_IDLE;
+            mode_sum_q <= 1'b0;
+            mode_abs_q <= 1'b0;
+            mode_check_q <= 1'b0;
+            mode_divide_q <= 1'b0;
+        end else begin
+            state <= state_next;
+            mode_sum_q <= (state_next == S_SUM);
+            mode_abs_q <= (state_next == S_ABS);
+            mode_check_q <= (state_next == S_CHECK);
+            mode_divide_q <= (state_next == S_DIVIDE);
+        end
+    end
+
+    // accumulators and divider
+    always_ff @(posedge gated_clk) begin
+        if (state == S_EVAL) begin
+            accumulator <= '0;
+        end else if (mode_sum_q) begin
+            accumulator[target] <= sum;
+        end else if (mode_abs_q) begin
+            if (accumulator[numerator][36]) begin
+                accumulator[numerator] <= sum;
+            end
+        end else if (mode_divide_q) begin
+            accumulator[numerator] <= sum[36] ? accumulator[numerator] <<< 1 : sum;
+        end
+    end
+
+    always_ff @(posedge gated_clk) begin
+        if (!rst_n) begin
             abandon <= 1'b0;
             result_valid <= 1'b0;
             wait_count <= 3'd0;
@@ -343,17 +450,12 @@ module trk_peak (
                 S_IDLE: begin
                     wait_count <= 3'd0;
                     if (refine_start) begin
-                        state <= S_WAIT;
                         abandon <= 1'b0;
                     end
                 end
 
-                // the search pipeline settles four cycles after the pass
                 S_WAIT: begin
                     wait_count <= wait_count + 3'd1;
-                    if (wait_count == 3'd3) begin
-                        state <= S_EVAL;
-                    end
                 end
 
                 S_EVAL: begin
@@ -361,88 +463,61 @@ module trk_peak (
                     axis <= 1'b0;
                     fx <= 9'sd0;
                     fy <= 9'sd0;
-                    accumulator <= '0;
-                    if (edge_peak || weak_peak) begin
-                        state <= S_RESULT;
-                    end else begin
-                        state <= S_READ;
-                    end
                 end
 
                 S_READ: begin
                     wait_count <= 3'd0;
                     sample <= 2'd0;
                     target <= 2'd0;
-                    state <= S_LOAD;
                 end
 
-                // four cycles to the read data and one to its magnitudes
                 S_LOAD: begin
                     wait_count <= wait_count + 3'd1;
-                    if (wait_count == 3'd4) begin
-                        state <= S_SUM;
-                    end
                 end
 
                 S_SUM: begin
-                    accumulator[target] <= sum;
                     target <= target + 2'd1;
                     if (target == 2'd3) begin
                         sample <= sample + 2'd1;
                         if (sample[0]) begin
                             word_count <= word_count + 3'd1;
-                            state <= (word_count == 3'd5) ? S_ABS : S_READ;
                         end
                     end
                 end
 
                 S_ABS: begin
                     negative <= accumulator[numerator][36];
-                    if (accumulator[numerator][36]) begin
-                        accumulator[numerator] <= sum;
-                    end
-                    quotient <= 6'd0;
+                    quotient <= 8'd0;
                     step <= 3'd0;
-                    state <= S_CHECK;
                 end
 
-                // a divisor that is not positive gives 0, a quotient of 128 or more saturates
                 S_CHECK: begin
                     if (not_positive || !sum[36]) begin
-                        axis <= 1'b1;
-                        state <= axis ? S_RESULT : S_ABS;
-                        if (axis) begin
-                            fy <= signed_offset(not_positive ? 8'd0 : 8'd128, negative);
-                        end else begin
-                            fx <= signed_offset(not_positive ? 8'd0 : 8'd128, negative);
-                        end
-                    end else begin
-                        state <= S_DIVIDE;
+                        quotient <= not_positive ? 8'd0 : 8'd128;
                     end
                 end
 
                 S_DIVIDE: begin
-                    accumulator[numerator] <= sum[36] ? accumulator[numerator] <<< 1 : sum;
-                    quotient <= {quotient[4:0], !sum[36]};
+                    quotient <= {quotient[6:0], !sum[36]};
                     step <= step + 3'd1;
-                    if (last_step) begin
-                        axis <= 1'b1;
-                        state <= axis ? S_RESULT : S_ABS;
-                        if (axis) begin
-                            fy <= signed_offset({1'b0, quotient, !sum[36]}, negative);
-                        end else begin
-                            fx <= signed_offset({1'b0, quotient, !sum[36]}, negative);
-                        end
+                end
+
+                // The sign is applied a cycle after the last quotient bit, to keep the
+                // negation out of the adder path.
+                S_OFFSET: begin
+                    axis <= 1'b1;
+                    if (axis) begin
+                        fy <= signed_offset(quotient, negative);
+                    end else begin
+                        fx <= signed_offset(quotient, negative);
                     end
                 end
 
                 S_RESULT: begin
-                    state <= S_IDLE;
                     result_valid <= !abandon && !stop;
                 end
 
                 default: begin
-                    state <= S_IDLE;
                 end
             endcase
         end
diff --git a/rtl/trk_sram_ref.sv b/rtl/trk_sram_ref.sv
index a3367e9..794acb7 100644
--- a/rtl/trk_sram_ref.sv
+++ b/rtl/trk_sram_ref.sv
@@ -26,6 +26,8 @@ module trk_sram_ref (
 
     logic [63:0] macro_dout;
     logic [1:0]  select_q;              // bist_men delayed to the cycle of its read data
+    logic        compare_q;
+    logic [7:0]  mismatch_q;            // bytes of the read data that differ from the expected word
 
     // MACRO
     RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
@@ -55,20 +57,31 @@ module trk_sram_ref (
     end
 
     // BIST COMPARE
+    // The compare takes two cycles. The broadcast expected word only reaches the byte
+    // mismatch flags, and the fail flag sums them a cycle later, since the bus from the
+    // controller and the reduction across the macro's data pins do not fit one period.
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             select_q <= 2'b00;
+            compare_q <= 1'b0;
             bist_fail <= 1'b0;
         end else begin
             select_q <= {select_q[0], bist_men};
+            compare_q <= bist_compare && select_q[1];
             if (bist_clear) begin
                 bist_fail <= 1'b0;
-            end else if (bist_compare && select_q[1] && (dout != bist_expect)) begin
+            end else if (compare_q && (mismatch_q != 8'd0)) begin
                 bist_fail <= 1'b1;
             end
         end
     end
 
+    always_ff @(posedge clk) begin
+        for (int i = 0; i < 8; i++) begin
+            mismatch_q[i] <= (dout[8*i +: 8] != bist_expect[8*i +: 8]);
+        end
+    end
+
     // DATASHEET RULE
     // The macro allows no access in the cycle before and the cycle after A_BIST_EN changes.
     // Checked on the falling edge, where no register changes, so that every simulator
diff --git a/rtl/trk_sram_spec.sv b/rtl/trk_sram_spec.sv
index ff0f6c3..22a5b63 100644
--- a/rtl/trk_sram_spec.sv
+++ b/rtl/trk_sram_spec.sv
@@ -26,6 +26,8 @@ module trk_sram_spec (
 
     logic [63:0] macro_dout;
     logic [1:0]  select_q;              // bist_men delayed to the cycle of its read data
+    logic        compare_q;
+    logic [7:0]  mismatch_q;            // bytes of the read data that differ from the expected word
 
     // MACRO
     RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
@@ -55,20 +57,31 @@ module trk_sram_spec (
     end
 
     // BIST COMPARE
+    // The compare takes two cycles. The broadcast expected word only reaches the byte
+    // mismatch flags, and the fail flag sums them a cycle later, since the bus from the
+    // controller and the reduction across the macro's data pins do not fit one period.
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             select_q <= 2'b00;
+            compare_q <= 1'b0;
             bist_fail <= 1'b0;
         end else begin
             select_q <= {select_q[0], bist_men};
+            compare_q <= bist_compare && select_q[1];
             if (bist_clear) begin
                 bist_fail <= 1'b0;
-            end else if (bist_compare && select_q[1] && (dout != bist_expect)) begin
+            end else if (compare_q && (mismatch_q != 8'd0)) begin
                 bist_fail <= 1'b1;
             end
         end
     end
 
+    always_ff @(posedge clk) begin
+        for (int i = 0; i < 8; i++) begin
+            mismatch_q[i] <= (dout[8*i +: 8] != bist_expect[8*i +: 8]);
+        end
+    end
+
     // DATASHEET RULE
     // The macro allows no access in the cycle before and the cycle after A_BIST_EN changes.
     // Checked on the falling edge, where no register changes, so that every simulator
diff --git a/rtl/trk_window.sv b/rtl/trk_window.sv
index 4e33353..53de9a8 100644
--- a/rtl/trk_window.sv
+++ b/rtl/trk_window.sv
@@ -97,6 +97,7 @@ module trk_window #(
     logic [3:0][10:0]  bank_sum;
     logic              bank_valid;
     logic [2:0]        scale_step;
+    logic              scale_add;           // 1: second cycle of a step, the addition
     logic [35:0]       scaled;
     logic              band_full;
     logic [7:0]        band_mean;
@@ -113,6 +114,7 @@ module trk_window #(
             column_word <= 4'd0;
             mean_tail <= 3'd0;
             scale_step <= 3'd0;
+            scale_add <= 1'b0;
             mean_done <= 1'b0;
         end else begin
             mean_done <= 1'b0;
@@ -123,6 +125,7 @@ module trk_window #(
                 column_word <= 4'd0;
                 mean_tail <= 3'd0;
                 scale_step <= 3'd0;
+                scale_add <= 1'b0;
             end else if (mean_reading) begin
                 column_word <= column_word + 4'd1;
                 if (column_word == 4'd15) begin
@@ -139,7 +142,10 @@ module trk_window #(
                     mean_busy <= 1'b0;
                     mean_done <= 1'b1;
                 end else begin
-                    scale_step <= scale_step + 3'd1;
+                    scale_add <= !scale_add;
+                    if (scale_add) begin
+                        scale_step <= scale_step + 3'd1;
+                    end
                 end
             end
         end
@@ -182,8 +188,12 @@ module trk_window #(
     end
 
     // steps 5 x, 0x55 x, 0x5555 x and 0xAAAB x on one adder
+    // Each step takes two cycles, so that the adder starts from registered operands.
     logic [35:0] scale_base;
     logic [35:0] scale_addend;
+    logic [35:0] base_q;
+    logic [35:0] addend_q;
+    logic        scale_busy;
 
     always_comb begin
         scale_base = scaled;
@@ -199,9 +209,15 @@ module trk_window #(
         endcase
     end
 
+    assign scale_busy = mean_busy && !mean_reading && mean_tail == 3'd4 && !band_full && scale_step != 3'd4;
+
     always_ff @(posedge gated_clk) begin
-        if (mean_busy && !mean_reading && mean_tail == 3'd4 && scale_step != 3'd4) begin
-            scaled <= scale_base + scale_addend;
+        if (scale_busy && !scale_add) begin
+            base_q <= scale_base;
+            addend_q <= scale_addend;
+        end
+        if (scale_busy && scale_add) begin
+            scaled <= base_q + addend_q;
         end
     end
 
@@ -262,20 +278,20 @@ module trk_window #(
         logic [4:0] cg;
     } group_t;
 
-    logic [4:1] grp_valid;
-    group_t     grp [1:5];
+    logic [3:1] grp_valid;
+    group_t     grp [1:4];
 
     always_ff @(posedge gated_clk) begin
         if (!rst_n) begin
-            grp_valid <= 4'd0;
+            grp_valid <= 3'd0;
         end else begin
-            grp_valid <= {grp_valid[3:1], group_valid};
+            grp_valid <= {grp_valid[2:1], group_valid};
         end
     end
 
     always_ff @(posedge gated_clk) begin
         grp[1] <= {group_phase, group_row, group_cg};
-        for (int i = 2; i <= 5; i++) begin
+        for (int i = 2; i <= 4; i++) begin
             grp[i] <= grp[i - 1];
         end
     end
@@ -283,21 +299,39 @@ module trk_window #(
     // PIXEL WORDS
     // The words of columns c..c+7 and c+64..c+71 are complete at stage 4 and serve
     // four groups. A reference word is read one cycle ahead of its partner, so it
-    // waits one cycle in ref_previous.
+    // waits one cycle in ref_previous. The first of the four groups takes the words
+    // as they arrive, the other three from the hold registers.
     logic [63:0] ref_word;
     logic [63:0] ref_previous;
+    logic [63:0] fresh_low;
+    logic [63:0] fresh_high;
     logic [63:0] hold_low;
     logic [63:0] hold_high;
+    logic [63:0] word_low;
+    logic [63:0] word_high;
     logic        hold_load;
 
     assign ref_word = ref_dout[grp[3].row[1:0]];
-    assign hold_load = grp_valid[4] && !grp[4].phase && (grp[4].cg[1:0] == 2'b00);
+
+    // decoded a stage early, since it steers all 128 bits of both words
+    always_ff @(posedge gated_clk) begin
+        if (!rst_n) begin
+            hold_load <= 1'b0;
+        end else begin
+            hold_load <= grp_valid[3] && !grp[3].phase && (grp[3].cg[1:0] == 2'b00);
+        end
+    end
+
+    assign fresh_low = window_band ? ref_previous : rd_data0;
+    assign fresh_high = window_band ? ref_word : rd_data1;
+    assign word_low = hold_load ? fresh_low : hold_low;
+    assign word_high = hold_load ? fresh_high : hold_high;
 
     always_ff @(posedge gated_clk) begin
         ref_previous <= ref_word;
         if (hold_load) begin
-            hold_low <= window_band ? ref_previous : rd_data0;
-            hold_high <= window_band ? ref_word : rd_data1;
+            hold_low <= fresh_low;
+            hold_high <= fresh_high;
         end
     end
 
@@ -308,10 +342,10 @@ module trk_window #(
     logic signed [7:0]  stage_line;
 
     assign mean = window_band ? band_mean : sum[18:11];
-    assign stage_line = $signed({1'b0, band_index, 4'b0000}) - 8'sd8 + $signed({3'b000, grp[5].row});
+    assign stage_line = $signed({1'b0, band_index, 4'b0000}) - 8'sd8 + $signed({3'b000, grp[4].row});
 
     trk_vwin_rom u_vertical (
-        .index  ({~grp[5].row[3], grp[5].row[2:0]}),
+        .index  ({~grp[4].row[3], grp[4].row[2:0]}),
         .weight (strip_weight)
     );
 
@@ -335,12 +369,16 @@ module trk_window #(
         logic signed [8:0]  diff_high;
         logic [15:0]        scale_low;
         logic [15:0]        scale_high;
+        logic signed [17:0] part_low_high;      // diff * scale[15:8]
+        logic signed [17:0] part_low_low;       // diff * scale[7:0]
+        logic signed [17:0] part_high_high;
+        logic signed [17:0] part_high_low;
         logic signed [25:0] product_low;
         logic signed [25:0] product_high;
 
-        assign slot = (N_BFLY == 2) ? 1'(j) : grp[5].phase;
-        assign byte_index = {grp[5].cg[1:0], slot};
-        assign column = {grp[5].cg, slot};
+        assign slot = (N_BFLY == 2) ? 1'(j) : grp[4].phase;
+        assign byte_index = {grp[4].cg[1:0], slot};
+        assign column = {grp[4].cg, slot};
 
         trk_hwin_rom u_low (
             .index  (column),
@@ -352,18 +390,26 @@ module trk_window #(
             .weight (weight_high)
         );
 
-        // stage 5: differences and weights
+        // stage 4: differences and weights
         always_ff @(posedge gated_clk) begin
-            diff_low <= $signed({1'b0, hold_low[8 * byte_index +: 8]}) - $signed({1'b0, mean});
-            diff_high <= $signed({1'b0, hold_high[8 * byte_index +: 8]}) - $signed({1'b0, mean});
+            diff_low <= $signed({1'b0, word_low[8 * byte_index +: 8]}) - $signed({1'b0, mean});
+            diff_high <= $signed({1'b0, word_high[8 * byte_index +: 8]}) - $signed({1'b0, mean});
             scale_low <= weight_low * vertical;
             scale_high <= weight_high * vertical;
         end
 
+        // stage 5: partial products, split at bit 8 of the scale
+        always_ff @(posedge gated_clk) begin
+            part_low_high <= diff_low * $signed({1'b0, scale_low[15:8]});
+            part_low_low <= diff_low * $signed({1'b0, scale_low[7:0]});
+            part_high_high <= diff_high * $signed({1'b0, scale_high[15:8]});
+            part_high_low <= diff_high * $signed({1'b0, scale_high[7:0]});
+        end
+
         // stage 6: products
         always_ff @(posedge gated_clk) begin
-            product_low <= diff_low * $signed({1'b0, scale_low});
-            product_high <= diff_high * $signed({1'b0, scale_high});
+            product_low <= (26'(part_low_high) <<< 8) + 26'(part_low_low);
+            product_high <= (26'(part_high_high) <<< 8) + 26'(part_high_low);
         end
 
         assign sample_a[j] = 16'(product_low >>> 10);
