{
  "top": "bf_slice",
  "files": [
    "rtl/common/*.sv",
    "rtl/models/*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "bf_tb",
    "files": [
      "rtl/stitch/*.sv",
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=correction",
      "+test=one_tile",
      "+test=saturation",
      "+test=pairing",
      "+test=tiles",
      "+test=strong_echo",
      "+test=stall",
      "+test=errors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bf_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/bf_slice.func.sdc"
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
