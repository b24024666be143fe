{
  "top": "mvbf",
  "files": [
    "rtl/mvbf_pkg.sv",
    "rtl/mvbf_clock_gate.sv",
    "rtl/mvbf_sync.sv",
    "rtl/mvbf_reset_sync.sv",
    "rtl/mvbf_sram_ring.sv",
    "rtl/mvbf_sram_window.sv",
    "rtl/mvbf_ctl.sv",
    "rtl/mvbf_ring.sv",
    "rtl/mvbf_cov.sv",
    "rtl/mvbf_eig_angle.sv",
    "rtl/mvbf_eig_lane.sv",
    "rtl/mvbf_eig.sv",
    "rtl/mvbf_wgt.sv",
    "rtl/mvbf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/mvbf_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/mvbf_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_sample", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
