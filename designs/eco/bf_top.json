{
  "top": "bf_top",
  "files": [
    "build/eco/src/rtl/common/*.sv",
    "build/eco/src/rtl/models/*.sv",
    "build/eco/src/rtl/slice/*.sv",
    "build/eco/src/rtl/stitch/*.sv",
    "build/eco/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bf_tb",
    "files": [
      "build/eco/src/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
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
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "bf_slice",
    "bf_stitch"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/bf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_zone_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
