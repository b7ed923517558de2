{
  "top": "prach_slice",
  "files": [
    "rtl/prach_pkg.sv",
    "rtl/cell_clock_gate.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/slice_lane_fifo.sv",
    "rtl/slice_ingress.sv",
    "rtl/lane_rotator.sv",
    "rtl/lane_ifft_twiddle.sv",
    "rtl/lane_ifft_stage.sv",
    "rtl/lane_ifft_first.sv",
    "rtl/lane_ifft.sv",
    "rtl/lane_power.sv",
    "rtl/slice_profile.sv",
    "rtl/slice_combine.sv",
    "rtl/slice_cancel.sv",
    "rtl/slice_regs.sv",
    "rtl/prach_slice.sv"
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
    "instance": "dut.u_slice0"
  },
  "spec": "doc/plan.rst",
  "model": "model/prach_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/prach_slice.func.sdc"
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
