rtl/trk_fit_div.sv
rtl/trk_fit_mul.sv
rtl/trk_fit.sv
tests/unit/trk_fit_tb.sv
