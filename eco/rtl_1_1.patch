diff --git a/rtl/trk_ctrl.sv b/rtl/trk_ctrl.sv
index 71f2ed1..914d251 100644
--- a/rtl/trk_ctrl.sv
+++ b/rtl/trk_ctrl.sv
@@ -476,9 +476,11 @@ module trk_ctrl (
             push_q            <= strip_result;
             base_load_q       <= (state_q == CTRL_CAPTURE) && take_beat && last_beat;
             correction_zero_q <= (take_strip || pass_strip || take_capture) && cfg_enable && !enable_q;
+            // The history clears on the exit's last edge, with MBIST_ACTIVE, so STATUS never shows
+            // it valid outside BIST.
             history_clear_q   <= ((take_strip || pass_strip || take_capture) && (cfg_enable != enable_q))
                                  || ((state_q == CTRL_CAPTURE) && take_beat && last_beat)
-                                 || ((state_q == CTRL_BIST_EXIT) && exit_count_q == 2'd0);
+                                 || ((state_q == CTRL_BIST_EXIT) && exit_count_q == 2'd1);
         end
     end
 
diff --git a/rtl/trk_reset_sync.sv b/rtl/trk_reset_sync.sv
index 33d44ca..594c4c3 100644
--- a/rtl/trk_reset_sync.sv
+++ b/rtl/trk_reset_sync.sv
@@ -31,6 +31,14 @@ module trk_reset_sync #(
         end
     end
 
-    assign rst_out_n = test_mode ? rst_in_n : stage2_q;
+    // TEST BYPASS
+    // The bypass is a kit cell, kept through synthesis, so that the reset port reaches the
+    // domain's logic only through this mux and never merges into the logic behind it.
+    sg13g2_mux2_1 u_bypass (
+        .A0 (stage2_q),
+        .A1 (rst_in_n),
+        .S  (test_mode),
+        .X  (rst_out_n)
+    );
 
 endmodule
