{
  "top": "hqs_slice",
  "files": [
    "rtl/hqs_clock_gate.sv",
    "rtl/hqs_decision.sv",
    "rtl/hqs_eligibility.sv",
    "rtl/hqs_event_intake.sv",
    "rtl/hqs_group_shaper.sv",
    "rtl/hqs_node_state.sv",
    "rtl/hqs_round_robin.sv",
    "rtl/hqs_shaper.sv",
    "rtl/hqs_size_pkg.sv",
    "rtl/hqs_slice.sv",
    "rtl/hqs_slice_cfg.sv",
    "rtl/hqs_sram_256x34.sv",
    "rtl/hqs_sram_256x64.sv",
    "rtl/hqs_wake_time.sv",
    "rtl/hqs_wheel.sv"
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
      "rtl/hqs_axi_slave.sv",
      "rtl/hqs_bus_register.sv",
      "rtl/hqs_bus_stage.sv",
      "rtl/hqs_cfg_decode.sv",
      "rtl/hqs_clock_divider.sv",
      "rtl/hqs_cmd_merge.sv",
      "rtl/hqs_event_router.sv",
      "rtl/hqs_port_level.sv",
      "rtl/hqs_reset_pipeline.sv",
      "rtl/hqs_top.sv",
      "model/hqs_model.sv",
      "tb/hqs_tb_agents.sv",
      "tb/hqs_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=burst +then=listed_slots",
      "+test=latency +then=upper_members,node_presets",
      "+test=core_reset +then=subscriber_refill",
      "+test=cfg_reset +then=listed_parks,listed_sides",
      "+test=backpressure +then=group_shares",
      "+test=cfg_traffic +then=slow_refill",
      "+test=dual_rate +then=park_backlog,queue_stalls",
      "+test=park_heavy +then=group_peaks,group_peaks_fine",
      "+test=one_bank +then=listed_chain,medium_list",
      "+test=weights",
      "+test=single_packet +then=inflight"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/hqs_model.sv",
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