{
  "top": "wuc",
  "files": [
    "rtl/wuc.v",
    "rtl/wuc_apb.v",
    "rtl/wuc_cdc.v",
    "rtl/wuc_map_store.v",
    "rtl/wuc_blend.v",
    "rtl/wuc_blend_lane.v",
    "rtl/wuc_blend_tail.v",
    "rtl/wuc_axis_in.v",
    "rtl/wuc_interp.v",
    "rtl/wuc_matrix.v",
    "rtl/wuc_limiter.v",
    "rtl/wuc_dither.v",
    "rtl/wuc_axis_out.v",
    "rtl/wuc_sync.v",
    "rtl/wuc_icg.v",
    "rtl/wuc_ram_256x128.v",
    "rtl/wuc_ram_64x256.v",
    "rtl/wuc_rf_64x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "wuc_tb",
    "files": [
      "tb/wuc_tb.sv",
      "tb/macros/fakeram_256x128.v",
      "tb/macros/fakeram7_64x256.v",
      "tb/macros/fakeregfile_64x64.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=dda",
      "+test=extremes",
      "+test=gaps +seed=1",
      "+test=stream_errors",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=resets_both",
      "+test=apb",
      "+test=frame_end",
      "+test=limited"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wuc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
