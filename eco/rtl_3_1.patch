# Release 3.1's RTL change on release 3.0: the ID's version field reads 2. rtl/ holds release 3.0's
# RTL, and make rtl-3.1 applies this patch to a copy, which eco/rtl_3_1.sha256 holds.
diff --git a/rtl/trk_regs.sv b/rtl/trk_regs.sv
index 60bc96a..4588476 100644
--- a/rtl/trk_regs.sv
+++ b/rtl/trk_regs.sv
@@ -82,7 +82,7 @@ module trk_regs #(
     localparam logic [9:0] ADDR_CORR_T       = 10'h00F;
     localparam logic [9:0] ADDR_MBIST        = 10'h010;
 
-    localparam logic [31:0] ID_VALUE = {16'h4754, 8'h01, 4'h0, 4'(N_BFLY)};
+    localparam logic [31:0] ID_VALUE = {16'h4754, 8'h02, 4'h0, 4'(N_BFLY)};
 
     // STATE
     logic        aw_full_q;
