5ff829484e4f80f997ce8939cc381dd97cafd6f402c0b707377579ddb4697782  tb/gingham_trk_tb.sv
3082bac08520c3ade1a6b573209ad97e3f6cf3c92d438a281679736c53f2af61  tests/gate/func_tb.sv
