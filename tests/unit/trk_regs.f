rtl/trk_regs.sv
tests/unit/trk_regs_tb.sv
