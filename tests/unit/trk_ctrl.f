rtl/trk_ctrl.sv
tests/unit/trk_ctrl_tb.sv
