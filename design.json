{
  "top": "dma_shaper",
  "files": [
    "rtl/shaper_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/dma_shaper.sv",
    "rtl/shaper_alloc.sv",
    "rtl/shaper_bank.sv",
    "rtl/shaper_bank_calendar.sv",
    "rtl/shaper_bank_direction.sv",
    "rtl/shaper_bank_fifo.sv",
    "rtl/shaper_bank_flight.sv",
    "rtl/shaper_bank_picker.sv",
    "rtl/shaper_bank_refill.sv",
    "rtl/shaper_cfg.sv",
    "rtl/shaper_ingress.sv",
    "rtl/shaper_lane.sv",
    "rtl/shaper_lane_decide.sv",
    "rtl/shaper_lane_grant_fifo.sv",
    "rtl/shaper_lane_node.sv",
    "rtl/shaper_reset.sv",
    "rtl/shaper_timebase.sv",
    "rtl/shaper_xbar.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/sram_1rw_256x128.sv",
    "rtl/sram_1rw_256x64.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dma_shaper_tb",
    "files": [
      "tb/dma_shaper_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=two_bank",
      "+test=reset",
      "+test=ready_toggle",
      "+test=config",
      "+test=deferral",
      "+test=hold",
      "+test=wrap",
      "+test=sweep_lock_read",
      "+test=sweep_lock_write",
      "+test=hold_wait"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/shaper_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
