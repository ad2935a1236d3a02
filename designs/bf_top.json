{
  "top": "bf_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/models/*.sv",
    "rtl/slice/*.sv",
    "rtl/stitch/*.sv",
    "rtl/top/*.sv"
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
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
