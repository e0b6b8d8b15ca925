3f0b6dd82ab95f90df24435f1887d98d8d08dab50040930d8c0483db2a096d43  rtl/trk_sync.sv
fd429c1e67d07e7178b5baa71584ac8b7482953ec7b55b4172a2b14b630d8596  rtl/trk_reset_sync.sv
f7b233759fe65dbf4bb85c4d863260fbba1c1790835c36038fe6fbce6a34788b  rtl/trk_clk_gate.sv
0be93ecd8da7a68bfddb6ddec6d9e25f1ce77783990f7841b7833c99d0e958cd  rtl/gen/trk_hwin_rom.sv
807f52aa76ec270893d9b200d616bb4bb71c8f58381d464f2fcefc780f85fe1b  rtl/gen/trk_vwin_rom.sv
32e9de6b0ec60496829e06ebc8ed4f045f80574f41bf9a5ea04161fa2d89999b  rtl/gen/trk_twiddle_rom.sv
f93621362c83ed8b895e7ad6f19a3afe82c8b795334819f6303e5f64fdd94e00  rtl/trk_bfly.sv
5b51e4fa193027cc3ef05f99edebe1ad385eba65eda253e6c89da53065bfd2a9  rtl/trk_sram_spec.sv
fdb4bdc2e887f6c5519319a1b51291d7bdb0691ed58b105050227c816a38b058  rtl/trk_sram_ref.sv
e531555a953e36cd33ea6cdbc288197d5e7ef52f2dbcf18483dc531b5c6ad550  rtl/trk_window.sv
4ef699a0a54125aab97eaa7c3ad6129b1d62ac1f41399090d36e3f8a2b68b1ca  rtl/trk_fft.sv
ac89706916f929e4122cef4807ea83d4ae44e5045a834367d7df26e250c515fa  rtl/trk_xbar.sv
037e0eb10ed6d40a9e25bb793968091f0e7ea7b48410900773fdc69f1a632071  rtl/trk_peak.sv
bdf55e151551019a5271307064295e148d6de68e19416083aea4bde987f1cb55  rtl/trk_engine.sv
edfecf030a4b3325ebfc0067a94fd9b7e31f87fb79f03148c090c4c968f61819  rtl/trk_pix_if.sv
81ec847656cb96a73e4ed0594982ec9d1de2e98ff86b48713afa7810390ba5c3  rtl/trk_ctrl.sv
0538bfcfe303dfa4c262930546169c5f5c5650ca7edcb54b3909881fa51dc466  rtl/trk_fit_div.sv
769330135ad70e25e2400acaa7b72e9675ada2d0a76ecfd774ba37ea454809b9  rtl/trk_fit_mul.sv
d98ba1a507770e4608ea27e833b6d85e881179e55b63d4e9acbd49ff9d2f90e9  rtl/trk_fit.sv
fd34d0259f4ac1c5bd6aae4fb2ce6c59b2a631e0684bdd2874f9fee906b86ff5  rtl/trk_regs.sv
afae7caf00176066c7ee18cb731b74d4540b61ec66bd95e6a32e7b474245a02c  rtl/trk_mbist.sv
3b8a86a90eef48f35f5d3a0378d208c8e95d6c2623fcae81e484888461d51d29  rtl/gingham_trk.sv
