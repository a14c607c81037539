{
  "top": "denmark_rtr",
  "files": [
    "rtl/rtr_pkg.sv",
    "rtl/rtr_clock_gate.sv",
    "rtl/rtr_reset_sync.sv",
    "rtl/rtr_sync.sv",
    "rtl/rtr_buffer_ram.sv",
    "rtl/rtr_map_ram.sv",
    "rtl/rtr_grant_select.sv",
    "rtl/rtr_grant_copy.sv",
    "rtl/rtr_switch_select.sv",
    "rtl/rtr_route.sv",
    "rtl/rtr_vc_queue.sv",
    "rtl/rtr_input_unit.sv",
    "rtl/rtr_inj_unit.sv",
    "rtl/rtr_vc_alloc.sv",
    "rtl/rtr_sw_alloc.sv",
    "rtl/rtr_crossbar.sv",
    "rtl/rtr_output_unit.sv",
    "rtl/rtr_axi_slave.sv",
    "rtl/rtr_config.sv",
    "rtl/denmark_rtr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.98,
      "target_ns": 0.98
    },
    {
      "port": "axi_clk",
      "period_ns": 1.96,
      "target_ns": 1.96
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_denmark_rtr",
    "files": [
      "rtl/macros/fakeregfile_64x64.sv",
      "rtl/macros/fakeram7_64x28.sv",
      "tb/rtr_reference_model.sv",
      "tb/rtr_tb_pkg.sv",
      "tb/rtr_tb_scoreboard.sv",
      "tb/rtr_link_sender.sv",
      "tb/rtr_link_receiver.sv",
      "tb/rtr_axi_master.sv",
      "tb/tb_denmark_rtr.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=nonblocking,detour",
      "+test=blocking,early_alloc",
      "+test=arbitration",
      "+test=stress",
      "+test=axi_maps,reset_axi",
      "+test=reset_core",
      "+test=idle",
      "+test=va_fairness",
      "+test=owed_credits,switch_rounds",
      "+test=cut_marks"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rtr_reference_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_port_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Testing a K-ary N-cube Interconnection Network (Kumarasamy, Gupta, Breuer)"
    ]
  }
}
