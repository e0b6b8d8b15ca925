{
  "top": "gingham_trk",
  "files": [
    "rtl/trk_sync.sv",
    "rtl/trk_reset_sync.sv",
    "rtl/trk_clk_gate.sv",
    "rtl/gen/trk_hwin_rom.sv",
    "rtl/gen/trk_vwin_rom.sv",
    "rtl/gen/trk_twiddle_rom.sv",
    "rtl/trk_bfly.sv",
    "rtl/trk_sram_spec.sv",
    "rtl/trk_sram_ref.sv",
    "rtl/trk_window.sv",
    "rtl/trk_fft.sv",
    "rtl/trk_xbar.sv",
    "rtl/trk_peak.sv",
    "rtl/trk_engine.sv",
    "rtl/trk_pix_if.sv",
    "rtl/trk_ctrl.sv",
    "rtl/trk_fit_div.sv",
    "rtl/trk_fit_mul.sv",
    "rtl/trk_fit.sv",
    "rtl/trk_regs.sv",
    "rtl/trk_mbist.sv",
    "rtl/gingham_trk.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 9.433, "target_ns": 9.433},
    {"port": "axil_clk", "period_ns": 18.866, "target_ns": 18.866},
    {"port": "pix_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "axil_rst_n", "active": "low", "sync": true},
    {"port": "pix_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gingham_trk_tb",
    "files": ["tb/gingham_trk_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=power_virus", "+test=track", "+test=bfp", "+test=mbist",
                 "+test=resets", "+test=restart", "+test=capture", "+test=events", "+test=history", "+test=mbist_pulse",
                 "+test=mbist_exit"]
  },
  "spec": "doc/plan.rst",
  "model": "model/gingham_model.py",
  "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
