{
  "top": "quad_agent",
  "files": [
    "rtl/agent_pkg.sv",
    "rtl/age_matrix.sv",
    "rtl/agent_port.sv",
    "rtl/bit_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/completion_path.sv",
    "rtl/config_network.sv",
    "rtl/decode_select.sv",
    "rtl/divide_by_three.sv",
    "rtl/hdm_decoder.sv",
    "rtl/header_pipeline.sv",
    "rtl/ingress.sv",
    "rtl/lookup.sv",
    "rtl/modulo_three.sv",
    "rtl/ordering_queue.sv",
    "rtl/port_registers.sv",
    "rtl/quad_agent.sv",
    "rtl/redirect_tracker.sv",
    "rtl/regfile_64x64.sv",
    "rtl/register_bridge.sv",
    "rtl/reset_sync.sv",
    "rtl/rewrite.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "quad_agent_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/quad_agent_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=decode",
      "+test=rights",
      "+test=tracker",
      "+test=ordering",
      "+test=registers",
      "+test=swap",
      "+test=core_reset",
      "+test=mgmt_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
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
