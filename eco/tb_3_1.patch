# Release 3.1's benches: the three checks of the ID's version field in the top testbench and the
# one in the gate-level bench expect 2. tb/ and tests/gate/ hold release 3.0's benches, and make
# tb-3.1 applies this patch to copies, which eco/tb_3_1.sha256 holds.
diff --git a/tb/gingham_trk_tb.sv b/tb/gingham_trk_tb.sv
index cf8ab2a..75030c8 100644
--- a/tb/gingham_trk_tb.sv
+++ b/tb/gingham_trk_tb.sv
@@ -1302,7 +1302,7 @@ module gingham_trk_tb;
             @(negedge axil_clk);
         data = rdata_seen;
         axi_give_port();
-        check(data[31:8] == 24'h4754_01, $sformatf("first read after the register reset returned %h", data));
+        check(data[31:8] == 24'h4754_02, $sformatf("first read after the register reset returned %h", data));
         note($sformatf("axil_rst_n released at phase %0.2f, first read returned %h", release_phase, data));
         expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after register reset");
         expect_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'd0, "IRQ_ENABLE after register reset");
@@ -1329,7 +1329,7 @@ module gingham_trk_tb;
     task automatic reset_values();
         logic [31:0] data;
         axi_read(REG_ID, data);
-        check(data[31:16] == 16'h4754 && data[15:8] == 8'h01 && data[7:4] == 4'h0, $sformatf("ID reads %h", data));
+        check(data[31:16] == 16'h4754 && data[15:8] == 8'h02 && data[7:4] == 4'h0, $sformatf("ID reads %h", data));
         n_bfly = int'(data[3:0]);
         check(n_bfly >= 1 && n_bfly <= 3, $sformatf("ID gives %0d butterfly units", n_bfly));
         if (n_bfly < 1 || n_bfly > 3)
@@ -2175,7 +2175,7 @@ module gingham_trk_tb;
     endtask
 
     task automatic reset_values_after_writes();
-        expect_reg(REG_ID, 32'hFFFF_FFF0, 32'h4754_0100, "ID after a write");
+        expect_reg(REG_ID, 32'hFFFF_FFF0, 32'h4754_0200, "ID after a write");
         expect_reg(REG_STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS after a write");
         expect_reg(REG_STRIP_COUNT, 32'hFFFF_FFFF, 32'd0, "STRIP_COUNT after a write");
         expect_reg(REG_LAST_SHIFT, 32'hFFFF_FFFF, 32'd0, "LAST_SHIFT after a write");
diff --git a/tests/gate/func_tb.sv b/tests/gate/func_tb.sv
index d62a813..51447c9 100644
--- a/tests/gate/func_tb.sv
+++ b/tests/gate/func_tb.sv
@@ -230,7 +230,7 @@ module func_tb;
         repeat (400) @(posedge clk_core);
 
         axi_read(REG_ID, data);
-        if (data[31:8] !== 24'h4754_01)
+        if (data[31:8] !== 24'h4754_02)
             fail($sformatf("ID reads %h", data));
 
         offset = 48'h0123_4567_89AB;
