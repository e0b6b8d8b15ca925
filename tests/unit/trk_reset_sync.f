--timescale 1ns/1ps
-DFUNCTIONAL
rtl/trk_reset_sync.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tests/unit/trk_reset_sync_tb.sv
