--timescale 1ns/1ps
-DFUNCTIONAL
rtl/trk_sync.sv
rtl/trk_sync_clear.sv
rtl/trk_reset_sync.sv
rtl/trk_pix_if.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tests/unit/trk_pix_if_tb.sv
