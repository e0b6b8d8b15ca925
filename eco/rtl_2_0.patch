# Release 2.0's RTL change since release 1.2: two butterfly units in place of one. rtl/ holds
# release 2.0's RTL, and make rtl-1.2 takes this patch back from a copy to give release 1.2's,
# which eco/rtl_1_2.sha256 holds.
diff --git a/rtl/gingham_trk.sv b/rtl/gingham_trk.sv
index 49e97bc..8524983 100644
--- a/rtl/gingham_trk.sv
+++ b/rtl/gingham_trk.sv
@@ -1,6 +1,6 @@
 // Retinal-tracking correlator: pixel input, transform engine, motion fit and registers.
 module gingham_trk #(
-    parameter int N_BFLY = 1
+    parameter int N_BFLY = 2
 ) (
     // CORE CLOCK AND RESET
     input  logic        clk_core,
