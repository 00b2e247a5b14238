{
  "top": "denc",
  "files": [
    "build/eco/rtl/denc_clock_gate.v",
    "build/eco/rtl/denc_ram_64x256.v",
    "build/eco/rtl/denc_ram_256x32.v",
    "build/eco/rtl/denc_loader.v",
    "build/eco/rtl/denc_window.v",
    "build/eco/rtl/denc_lookup.v",
    "build/eco/rtl/denc_lane.v",
    "build/eco/rtl/denc_parse.v",
    "build/eco/rtl/denc_trace.v",
    "build/eco/rtl/denc_emitter.v",
    "build/eco/rtl/denc_regs.v",
    "build/eco/rtl/denc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lite_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "denc_tb",
    "files": [
      "tb/denc_tb_lite.sv",
      "tb/denc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=collide +seed=7",
      "+test=second",
      "+test=shapes",
      "+test=rows +seed=3",
      "+test=weights +seed=5",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_lite +seed=2",
      "+test=reset_both",
      "+test=order",
      "+test=segment_stall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/denc_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}