-DFUNCTIONAL
rtl/trk_engine.sv
rtl/trk_window.sv
rtl/trk_fft.sv
rtl/trk_bfly.sv
rtl/trk_xbar.sv
rtl/trk_peak.sv
rtl/trk_sram_spec.sv
rtl/trk_sram_ref.sv
rtl/trk_clk_gate.sv
rtl/gen/trk_twiddle_rom.sv
rtl/gen/trk_hwin_rom.sv
rtl/gen/trk_vwin_rom.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tests/unit/trk_engine_tb.sv
