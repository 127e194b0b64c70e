{
  "top": "srm_top",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srm_tb",
    "files": [
      "model/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ties",
      "+test=lengths",
      "+test=errors",
      "+test=backpressure",
      "+test=passes",
      "+test=registers",
      "+test=aborts",
      "+test=credits",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=regreset",
      "+test=regack",
      "+test=regwords"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/*.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_128x64",
    "srm_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/srm_top/func.sdc",
      "constraints/srm_top/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_grecords_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
