# Release 1.2's RTL change since release 1.1 (R40): each reset synchronizer's test bypass becomes an
# instantiated kit mux, kept through synthesis. rtl/ holds release 1.2's RTL, and make rtl-1.1 takes
# this patch back from a copy to give release 1.1's, which eco/rtl_1_1.sha256 holds.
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
