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
 
