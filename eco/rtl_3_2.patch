# Release 3.2's RTL change on release 3.0: the ID's version field reads 2, as in release 3.1, and the
# core's reset closes the pixel port at once through the flush synchronizer's clear. rtl/ holds
# release 3.2's RTL, and make rtl-3.0 takes this patch back from a copy to give release 3.0's, which
# eco/rtl_3_0.sha256 holds.
diff --git a/rtl/trk_pix_if.sv b/rtl/trk_pix_if.sv
index 59e1695..e1a187e 100644
--- a/rtl/trk_pix_if.sv
+++ b/rtl/trk_pix_if.sv
@@ -28,6 +28,7 @@ module trk_pix_if (
 
     // PIXEL DOMAIN
     logic        pix_up_q;                  // low while the pixel side is in reset
+    logic        flush_req_pix_q;
     logic        flush_ack_q;
     logic        restart_q;                 // restart mark still to be written
     logic        ready_q;
@@ -38,12 +39,12 @@ module trk_pix_if (
     logic [3:0]  wr_bin_q;
     logic [3:0]  wr_gray_q;
 
-    logic        flush_req_pix;
+    logic        flush_idle_pix;
     logic        hold_pix;
     logic [3:0]  rd_gray_pix;
 
     // CORE DOMAIN
-    logic        flush_req_q;               // from core reset until the pixel side acknowledges
+    logic        flush_idle_q;              // low from core reset until the pixel side acknowledges
     logic [3:0]  rd_bin_q;
     logic [3:0]  rd_gray_q;
     logic        head_valid_q;
@@ -54,10 +55,17 @@ module trk_pix_if (
     logic        flush_ack_core;
 
     // SYNCHRONIZERS INTO PIX_CLK
-    trk_sync #(.WIDTH(1)) u_sync_flush (
+    // The core's reset clears the flush synchronizer at once, and flush_req_pix_q takes the request
+    // at the next pix_clk edge, so the port closes at the first pix_clk edge after the core enters
+    // reset rather than two or three edges after the core's own request. The pixel side sees the
+    // clear only through that register, so pix_tready still changes only on pix_clk edges. For a
+    // reset of one core cycle the clear's release and the request's fall share a core edge, and the
+    // first stage may take the old level once: the acknowledge then holds the FIFO clear.
+    trk_sync_clear #(.WIDTH(1)) u_sync_flush (
         .clk      (pix_clk),
-        .async_in (flush_req_q),
-        .sync_out (flush_req_pix)
+        .clear_n  (rst_n),
+        .async_in (flush_idle_q),
+        .sync_out (flush_idle_pix)
     );
 
     trk_sync #(.WIDTH(1)) u_sync_hold (
@@ -85,7 +93,7 @@ module trk_pix_if (
 
     // The FIFO is held empty while the pixel side is in reset and while the
     // core asks for a flush, until the core has seen the acknowledge fall.
-    assign pix_clear     = !pix_up_q || flush_req_pix || flush_ack_q;
+    assign pix_clear     = !pix_up_q || flush_req_pix_q || flush_ack_q;
     assign full          = (wr_gray_q == {~rd_gray_pix[3:2], rd_gray_pix[1:0]});
     assign write_restart = restart_q && !pix_clear && !full;
     assign write_beat    = main_valid_q && !restart_q && !pix_clear && !full;
@@ -109,20 +117,22 @@ module trk_pix_if (
 
     always_ff @(posedge pix_clk or negedge pix_rst_n) begin
         if (!pix_rst_n) begin
-            pix_up_q     <= 1'b0;
-            flush_ack_q  <= 1'b0;
-            restart_q    <= 1'b1;
-            ready_q      <= 1'b0;
-            main_valid_q <= 1'b0;
-            main_q       <= '0;
-            skid_valid_q <= 1'b0;
-            skid_q       <= '0;
-            wr_bin_q     <= '0;
-            wr_gray_q    <= '0;
+            pix_up_q        <= 1'b0;
+            flush_req_pix_q <= 1'b0;
+            flush_ack_q     <= 1'b0;
+            restart_q       <= 1'b1;
+            ready_q         <= 1'b0;
+            main_valid_q    <= 1'b0;
+            main_q          <= '0;
+            skid_valid_q    <= 1'b0;
+            skid_q          <= '0;
+            wr_bin_q        <= '0;
+            wr_gray_q       <= '0;
         end else begin
-            pix_up_q    <= 1'b1;
-            flush_ack_q <= flush_req_pix;
-            ready_q     <= !skid_valid_next;
+            pix_up_q        <= 1'b1;
+            flush_req_pix_q <= !flush_idle_pix;
+            flush_ack_q     <= flush_req_pix_q;
+            ready_q         <= !skid_valid_next;
 
             // skid buffer
             if (pix_clear) begin
@@ -192,20 +202,20 @@ module trk_pix_if (
     logic        load;
     logic [3:0]  rd_bin_next;
 
-    assign core_clear  = flush_req_q || flush_ack_core || !pix_up_core;
+    assign core_clear  = !flush_idle_q || flush_ack_core || !pix_up_core;
     assign empty       = (rd_gray_q == wr_gray_core);
     assign load        = (!head_valid_q || pop) && !empty;
     assign rd_bin_next = rd_bin_q + 4'd1;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            flush_req_q  <= 1'b1;
+            flush_idle_q <= 1'b0;
             rd_bin_q     <= '0;
             rd_gray_q    <= '0;
             head_valid_q <= 1'b0;
         end else begin
             if (flush_ack_core) begin
-                flush_req_q <= 1'b0;
+                flush_idle_q <= 1'b1;
             end
             if (core_clear) begin
                 rd_bin_q     <= '0;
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
diff --git a/rtl/trk_sync_clear.sv b/rtl/trk_sync_clear.sv
new file mode 100644
index 0000000..5f1a2de
--- /dev/null
+++ b/rtl/trk_sync_clear.sv
@@ -0,0 +1,28 @@
+// Two-flop synchronizer for a level signal, with both flops cleared at once by an active-low clear.
+module trk_sync_clear #(
+    parameter int WIDTH = 1
+) (
+    input  logic             clk,
+    input  logic             clear_n,
+    input  logic [WIDTH-1:0] async_in,
+    output logic [WIDTH-1:0] sync_out
+);
+
+    logic [WIDTH-1:0] stage1_q;
+    logic [WIDTH-1:0] stage2_q;
+
+    // The clear must hold the level that the input takes while the clear is low, so that
+    // its release, which has no fixed phase to clk, cannot make the first flop settle late.
+    always_ff @(posedge clk or negedge clear_n) begin
+        if (!clear_n) begin
+            stage1_q <= '0;
+            stage2_q <= '0;
+        end else begin
+            stage1_q <= async_in;
+            stage2_q <= stage1_q;
+        end
+    end
+
+    assign sync_out = stage2_q;
+
+endmodule
