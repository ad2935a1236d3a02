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
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "+test=workload +period_ns=0.833",
      "+test=backpressure +period_ns=0.833",
      "+test=core_reset +period_ns=0.833",
      "+test=ring_reset +period_ns=0.833",
      "+test=correction +period_ns=0.833",
      "+test=one_tile +period_ns=0.833",
      "+test=saturation +period_ns=0.833",
      "+test=pairing +period_ns=0.833",
      "+test=tiles +period_ns=0.833",
      "+test=strong_echo +period_ns=0.833",
      "+test=stall +period_ns=0.833",
      "+test=errors +period_ns=0.833"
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
