{
  "top": "srm_lane",
  "files": [
    "rtl/srm_lane.sv",
    "rtl/srm_lane_feed.sv",
    "rtl/srm_stage_mem.sv",
    "rtl/srm_run_table.sv",
    "rtl/srm_head_buf.sv",
    "rtl/srm_loser_tree.sv",
    "rtl/srm_page_release.sv",
    "rtl/srm_egress.sv",
    "rtl/srm_lane_regs.sv",
    "rtl/srm_ram_256x128.sv",
    "rtl/srm_ram_128x64.sv",
    "rtl/srm_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "srm_tb",
    "files": [
      "rtl/srm_top_pkg.sv",
      "rtl/srm_top.sv",
      "rtl/srm_ingress.sv",
      "rtl/srm_seq_tracker.sv",
      "rtl/srm_reorder.sv",
      "rtl/srm_steer.sv",
      "rtl/srm_credit.sv",
      "rtl/srm_ptx_stage.sv",
      "rtl/srm_reg_bridge.sv",
      "rtl/srm_regs.sv",
      "rtl/srm_link.sv",
      "rtl/srm_ram_256x256.sv",
      "rtl/srm_rf_64x64.sv",
      "rtl/srm_sync.sv",
      "model/*.sv",
      "tb/*.sv"
    ],
    "instance": "dut.u_lane0",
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
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=lane_discard"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/*.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/srm_lane/func.sdc",
      "constraints/srm_lane/shift.sdc"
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
