{
  "top": "bf_slice",
  "files": [
    "build/eco/src/rtl/common/*.sv",
    "build/eco/src/rtl/models/*.sv",
    "build/eco/src/rtl/slice/*.sv"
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
      "build/eco/src/rtl/stitch/*.sv",
      "build/eco/src/rtl/top/*.sv",
      "build/eco/src/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +period_ns=0.833 +cases=build/eco/src/tests/cases",
      "+test=backpressure +period_ns=0.833 +cases=build/eco/src/tests/cases",
      "+test=core_reset +period_ns=0.833 +cases=build/eco/src/tests/cases",
      "+test=ring_reset +period_ns=0.833 +cases=build/eco/src/tests/cases",
      "+test=correction +period_ns=0.833 +cases=build/eco/src/tests/cases",
      "+test=one_tile +period_ns=0.833 +cases=build/eco/src/tests/cases",
      "+test=saturation +period_ns=0.833 +cases=build/eco/src/tests/cases",
      "+test=pairing +period_ns=0.833 +cases=build/eco/src/tests/cases",
      "+test=tiles +period_ns=0.833 +cases=build/eco/src/tests/cases",
      "+test=strong_echo +period_ns=0.833 +cases=build/eco/src/tests/cases",
      "+test=stall +period_ns=0.833 +cases=build/eco/src/tests/cases",
      "+test=errors +period_ns=0.833 +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/bf_model.py",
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
