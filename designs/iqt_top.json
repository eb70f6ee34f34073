{
  "top": "iqt_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/carrier/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iqt_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=tones",
      "+test=random",
      "+test=silent",
      "+test=gap",
      "+test=retune",
      "+test=link",
      "+test=registers",
      "+test=resets",
      "+test=mbist"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/iqt_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "iqt_carrier"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/iqt_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_update_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
