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
    "rtl/lane_root_pkg.sv",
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
      "tb/models/fakeram7_128x64.sv",
      "rtl/sram_sp_128x64.sv",
      "rtl/det_combiner.sv",
      "rtl/det_profile.sv",
      "rtl/det_noise.sv",
      "rtl/det_search.sv",
      "rtl/det_interp_pkg.sv",
      "rtl/det_interp.sv",
      "rtl/det_kernel.sv",
      "rtl/det_cancel_tx.sv",
      "rtl/det_report.sv",
      "rtl/det_ctrl.sv",
      "rtl/det_regs.sv",
      "rtl/prach_detector.sv",
      "rtl/cell_sync2.sv",
      "rtl/cell_reset_sync2.sv",
      "rtl/top_station.sv",
      "rtl/top_report_queue.sv",
      "rtl/top_ring_fifo.sv",
      "rtl/top_ring_queue.sv",
      "rtl/top_ring_port.sv",
      "rtl/top_ring_link.sv",
      "rtl/top_ring_master.sv",
      "rtl/top_ring_hub.sv",
      "rtl/top_reset.sv",
      "rtl/prach_top.sv",
      "tb/ring_bfm.sv",
      "tb/stream_driver.sv",
      "tb/report_monitor.sv",
      "tb/prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=paced",
      "+test=full_scale",
      "+test=malformed",
      "+test=late_error,timer_restart",
      "+test=slot_reset",
      "+test=reset_partial",
      "+test=root_change,answer_timeout",
      "+test=backpressure",
      "+test=ring,registers",
      "+test=reset_cross,reset_min"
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
