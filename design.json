{
  "top": "mvbf",
  "files": [
    "rtl/mvbf_pkg.sv",
    "rtl/mvbf_clock_gate.sv",
    "rtl/mvbf_sync.sv",
    "rtl/mvbf_reset_sync.sv",
    "rtl/mvbf_sram_ring.sv",
    "rtl/mvbf_sram_window.sv",
    "rtl/mvbf_ctl_regs.sv",
    "rtl/mvbf_ctl_send.sv",
    "rtl/mvbf_ctl_receive.sv",
    "rtl/mvbf_ctl.sv",
    "rtl/mvbf_ring.sv",
    "rtl/mvbf_cov_mac.sv",
    "rtl/mvbf_cov_queue.sv",
    "rtl/mvbf_cov_sum.sv",
    "rtl/mvbf_cov_load.sv",
    "rtl/mvbf_cov_scale.sv",
    "rtl/mvbf_cov.sv",
    "rtl/mvbf_eig_angle_sum.sv",
    "rtl/mvbf_eig_angle_step.sv",
    "rtl/mvbf_eig_angle.sv",
    "rtl/mvbf_eig_lane.sv",
    "rtl/mvbf_eig_bank.sv",
    "rtl/mvbf_eig_operand.sv",
    "rtl/mvbf_eig_pivot.sv",
    "rtl/mvbf_eig_control.sv",
    "rtl/mvbf_eig.sv",
    "rtl/mvbf_wgt_mac.sv",
    "rtl/mvbf_wgt_div.sv",
    "rtl/mvbf_wgt_out.sv",
    "rtl/mvbf_wgt.sv",
    "rtl/mvbf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mvbf_tb",
    "files": [
      "tb/mvbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lines +seed=5",
      "+test=config +seed=2",
      "+test=cases",
      "+test=scaling",
      "+test=reset +domain=core +seed=3",
      "+test=reset +domain=apb +seed=4",
      "+test=registers",
      "+test=reset_sweep +sweep=core +seed=5",
      "+test=reset_sweep +sweep=apb +step=5 +seed=6",
      "+test=reset_sweep +sweep=both +seed=7",
      "+test=reset_sweep +sweep=release +step=3 +seed=8"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mvbf_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/mvbf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
