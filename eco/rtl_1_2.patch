# Release 1.2's reset bypass (R40): each reset synchronizer's test bypass as an instantiated kit
# mux, kept through synthesis, for the next release that is synthesized anew. Release 1.1 is a
# functional ECO on release 1.0's netlist, whose bypass is the synthesized mux of the 1.0 RTL, so
# its RTL keeps that form. Apply with patch -p1 on top of rtl/; make bypass-patch checks that it
# still applies.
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
