{
  "top": "sdeq",
  "files": [
    "rtl/sdeq_sync.v",
    "rtl/sdeq_reset_sync.v",
    "rtl/sdeq_clock_gate.v",
    "rtl/sdeq_ram_64x64.v",
    "rtl/sdeq_ram_128x64.v",
    "rtl/sdeq_input.v",
    "rtl/sdeq_deskew.v",
    "rtl/sdeq_ffe.v",
    "rtl/sdeq_combine.v",
    "rtl/sdeq_rsse.v",
    "rtl/sdeq_fb_lms.v",
    "rtl/sdeq_trace.v",
    "rtl/sdeq_output.v",
    "rtl/sdeq_control.v",
    "rtl/sdeq_regs.v",
    "rtl/sdeq_apb.v",
    "rtl/sdeq_cfg_cdc.v",
    "rtl/sdeq_status_cdc.v",
    "rtl/sdeq.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sdeq_tb",
    "files": [
      "tb/sdeq_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=deskew",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=test_mode +test_mode=1",
      "+test=apb",
      "+test=taps",
      "+test=limits",
      "+test=mismatch"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/sdeq_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}