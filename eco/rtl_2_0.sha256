3f0b6dd82ab95f90df24435f1887d98d8d08dab50040930d8c0483db2a096d43  rtl/trk_sync.sv
fd429c1e67d07e7178b5baa71584ac8b7482953ec7b55b4172a2b14b630d8596  rtl/trk_reset_sync.sv
f7b233759fe65dbf4bb85c4d863260fbba1c1790835c36038fe6fbce6a34788b  rtl/trk_clk_gate.sv
0be93ecd8da7a68bfddb6ddec6d9e25f1ce77783990f7841b7833c99d0e958cd  rtl/gen/trk_hwin_rom.sv
807f52aa76ec270893d9b200d616bb4bb71c8f58381d464f2fcefc780f85fe1b  rtl/gen/trk_vwin_rom.sv
32e9de6b0ec60496829e06ebc8ed4f045f80574f41bf9a5ea04161fa2d89999b  rtl/gen/trk_twiddle_rom.sv
bb8053639129fe37020cd783a9c2c997e7bb95a178e7e7b604156ac4eecd5da6  rtl/trk_bfly.sv
e41da293cbe1543101ed7f36f3df677e09210b6fa3050565857f312b2ff28716  rtl/trk_sram_spec.sv
fb8de671e63b6dd63386472102e5b42b762603b8f8ff9f370ac5b9732c8ccae9  rtl/trk_sram_ref.sv
7d83d882abe23db31a6fa12b8f078a2e8cf9af398038b7324c4e224da5ebdef8  rtl/trk_window.sv
49b405a11321eb7667a44e65f2418e5a35d24cea457f2c6ac6bb58f1cc01c77b  rtl/trk_fft.sv
ac89706916f929e4122cef4807ea83d4ae44e5045a834367d7df26e250c515fa  rtl/trk_xbar.sv
63eaa48f503777b914bca427b2c334b171a197d435c5fea0ac2416954c4981b1  rtl/trk_peak.sv
bdf55e151551019a5271307064295e148d6de68e19416083aea4bde987f1cb55  rtl/trk_engine.sv
edfecf030a4b3325ebfc0067a94fd9b7e31f87fb79f03148c090c4c968f61819  rtl/trk_pix_if.sv
edce329c265fa84a80c091929d44ed34b0d6513302502a7535f534e8cc778a50  rtl/trk_ctrl.sv
0538bfcfe303dfa4c262930546169c5f5c5650ca7edcb54b3909881fa51dc466  rtl/trk_fit_div.sv
769330135ad70e25e2400acaa7b72e9675ada2d0a76ecfd774ba37ea454809b9  rtl/trk_fit_mul.sv
e45e992a88c0a2f6e75901e6556dcb49fa1b02f78f18838f66d5f1b9ab60a253  rtl/trk_fit.sv
fd34d0259f4ac1c5bd6aae4fb2ce6c59b2a631e0684bdd2874f9fee906b86ff5  rtl/trk_regs.sv
174a48281a1a4fc2ed9d4ae69a6c60a83a5d6efab0f0e1152b6c587d89346c2f  rtl/trk_mbist.sv
3b8a86a90eef48f35f5d3a0378d208c8e95d6c2623fcae81e484888461d51d29  rtl/gingham_trk.sv
