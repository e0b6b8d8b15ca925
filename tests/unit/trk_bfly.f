rtl/trk_bfly.sv
tests/unit/trk_bfly_tb.sv
