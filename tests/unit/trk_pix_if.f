--timescale 1ns/1ps
rtl/trk_sync.sv
rtl/trk_reset_sync.sv
rtl/trk_pix_if.sv
tests/unit/trk_pix_if_tb.sv
