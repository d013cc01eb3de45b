{
  "top": "mte_engine",
  "files": [
    "rtl/mte_pkg.sv",
    "rtl/mte_sync.sv",
    "rtl/mte_reset_sync.sv",
    "rtl/mte_clock_gate.sv",
    "rtl/mte_sram_256x64.sv",
    "rtl/mte_sram_256x32.sv",
    "rtl/mte_regfile_128x64.sv",
    "rtl/mte_store.sv",
    "rtl/mte_bank_xbar.sv",
    "rtl/mte_core_if.sv",
    "rtl/mte_desc_ring.sv",
    "rtl/mte_cfg.sv",
    "rtl/mte_completion.sv",
    "rtl/mte_dest_table.sv",
    "rtl/mte_rings.sv",
    "rtl/mte_send.sv",
    "rtl/mte_link_tx.sv",
    "rtl/mte_link_rx.sv",
    "rtl/mte_receive.sv",
    "rtl/mte_responder.sv",
    "rtl/mte_engine.sv"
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
    "sync": false
  },
  "bench": {
    "top": "mte_quad_tb",
    "files": [
      "rtl/mte_spine_arbiter.sv",
      "rtl/mte_spine_buffer.sv",
      "rtl/mte_spine_input.sv",
      "rtl/mte_spine_mesh_input.sv",
      "rtl/mte_spine_output.sv",
      "rtl/mte_spine.sv",
      "rtl/mte_regport.sv",
      "rtl/mte_quad.sv",
      "tb/mte_ref_model.sv",
      "tb/mte_core_agent.sv",
      "tb/mte_mesh_model.sv",
      "tb/mte_quad_bus.sv",
      "tb/mte_bench.sv",
      "tb/mte_quad_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 14,
    "plusargs": [
      "+test=workload",
      "+test=reset_clk",
      "+test=reset_reg",
      "+test=regport",
      "+test=rings",
      "+test=errors",
      "+test=timeout",
      "+test=mesh",
      "+test=reads",
      "+test=engines",
      "+test=answers",
      "+test=expiry"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_engine0"
  },
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/mte_engine.sdc"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/mte_ref_model.sv",
  "platform": "asap7",
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
