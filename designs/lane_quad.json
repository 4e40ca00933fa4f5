{
  "top": "lane_quad",
  "files": [
    "rtl/treehopper_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_2p_128x64.sv",
    "rtl/quad/tx_lane.sv",
    "rtl/quad/rx_lane.sv",
    "rtl/quad/deskew_lane.sv",
    "rtl/quad/quad_regs.sv",
    "rtl/quad/lane_quad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "treehopper_tb",
    "files": [
      "rtl/lib/reset_sync.sv",
      "rtl/lib/sram_1p_256x128.sv",
      "rtl/lib/sram_1p_256x64.sv",
      "rtl/top/axi_slave.sv",
      "rtl/top/reg_core.sv",
      "rtl/top/seed_table.sv",
      "rtl/top/bus_relay.sv",
      "rtl/top/quad_port.sv",
      "rtl/top/tx_payload.sv",
      "rtl/top/enable_relay.sv",
      "rtl/top/align_search.sv",
      "rtl/top/rx_reversal.sv",
      "rtl/top/lane_order.sv",
      "rtl/top/time_counter.sv",
      "rtl/top/event_log.sv",
      "rtl/top/treehopper.sv",
      "tb/treehopper_model_pkg.sv",
      "tb/treehopper_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_quad0",
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=gaps",
      "+test=skp",
      "+test=limit",
      "+test=arm",
      "+test=resets",
      "+test=errors",
      "+test=reversal",
      "+test=registers",
      "+test=host"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/treehopper_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lane_quad_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
