{
  "top": "prach_detector",
  "files": [
    "rtl/prach_pkg.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_sp_128x64.sv",
    "rtl/det_combiner.sv",
    "rtl/det_profile.sv",
    "rtl/det_noise.sv",
    "rtl/det_search.sv",
    "rtl/det_interp.sv",
    "rtl/det_kernel.sv",
    "rtl/det_cancel_tx.sv",
    "rtl/det_report.sv",
    "rtl/det_ctrl.sv",
    "rtl/det_regs.sv",
    "rtl/prach_detector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prach_tb",
    "files": [
      "tb/prach_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ],
    "instance": "dut.u_detector"
  },
  "spec": "doc/plan.rst",
  "model": "model/prach_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/prach_detector.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
