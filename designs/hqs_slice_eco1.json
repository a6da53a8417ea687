{
  "top": "hqs_slice",
  "files": [
    "build/eco1/src/rtl/hqs_clock_gate.sv",
    "build/eco1/src/rtl/hqs_decision.sv",
    "build/eco1/src/rtl/hqs_eligibility.sv",
    "build/eco1/src/rtl/hqs_event_intake.sv",
    "build/eco1/src/rtl/hqs_group_shaper.sv",
    "build/eco1/src/rtl/hqs_node_state.sv",
    "build/eco1/src/rtl/hqs_round_robin.sv",
    "build/eco1/src/rtl/hqs_shaper.sv",
    "build/eco1/src/rtl/hqs_size_pkg.sv",
    "build/eco1/src/rtl/hqs_slice.sv",
    "build/eco1/src/rtl/hqs_slice_cfg.sv",
    "build/eco1/src/rtl/hqs_sram_256x34.sv",
    "build/eco1/src/rtl/hqs_sram_256x64.sv",
    "build/eco1/src/rtl/hqs_wake_time.sv",
    "build/eco1/src/rtl/hqs_wheel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.87,
      "target_ns": 0.87
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hqs_tb",
    "files": [
      "build/eco1/src/rtl/hqs_axi_slave.sv",
      "build/eco1/src/rtl/hqs_bus_register.sv",
      "build/eco1/src/rtl/hqs_bus_stage.sv",
      "build/eco1/src/rtl/hqs_cfg_decode.sv",
      "build/eco1/src/rtl/hqs_clock_divider.sv",
      "build/eco1/src/rtl/hqs_cmd_merge.sv",
      "build/eco1/src/rtl/hqs_event_router.sv",
      "build/eco1/src/rtl/hqs_port_level.sv",
      "build/eco1/src/rtl/hqs_reset_pipeline.sv",
      "build/eco1/src/rtl/hqs_top.sv",
      "build/eco1/src/model/hqs_model.sv",
      "build/eco1/src/tb/hqs_tb_agents.sv",
      "build/eco1/src/tb/hqs_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=latency",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=backpressure",
      "+test=cfg_traffic",
      "+test=dual_rate",
      "+test=park_heavy",
      "+test=one_bank",
      "+test=weights",
      "+test=single_packet +then=inflight"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/hqs_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hqs_slice.func.sdc"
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
