{
  "top": "iqt_carrier",
  "files": [
    "rtl/common/*.sv",
    "rtl/carrier/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "iqt_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "instance": "dut.u_carrier0",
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
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/iqt_carrier.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
