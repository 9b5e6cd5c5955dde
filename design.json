{
  "top": "rdc_top",
  "files": [
    "rtl/rdc_pkg.sv",
    "rtl/rdc_ack_path.sv",
    "rtl/rdc_axi_engine.sv",
    "rtl/rdc_bank_array.sv",
    "rtl/rdc_clock_gate.sv",
    "rtl/rdc_evict_table.sv",
    "rtl/rdc_failover.sv",
    "rtl/rdc_miss_handler.sv",
    "rtl/rdc_op_arbiter.sv",
    "rtl/rdc_port_queue.sv",
    "rtl/rdc_post_path.sv",
    "rtl/rdc_read_bus.sv",
    "rtl/rdc_reg_ring.sv",
    "rtl/rdc_reissue_queue.sv",
    "rtl/rdc_reset_sync.sv",
    "rtl/rdc_skid_buffer.sv",
    "rtl/rdc_slot_summary.sv",
    "rtl/rdc_sram_bank.sv",
    "rtl/rdc_sram_fill.sv",
    "rtl/rdc_sram_state.sv",
    "rtl/rdc_sram_tag.sv",
    "rtl/rdc_sync.sv",
    "rtl/rdc_tag_store.sv",
    "rtl/rdc_top.sv",
    "rtl/rdc_window_state.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
    "top": "rdc_tb",
    "files": [
      "macros/fakeram7_64x256.v",
      "macros/fakeram_256x128.v",
      "macros/fakeregfile_128x64.v",
      "macros/fakeregfile_64x64.v",
      "tb/rdc_ref_model.sv",
      "tb/rdc_axi_memory.sv",
      "tb/rdc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=failover",
      "+test=miss_evict",
      "+test=failover_evicted",
      "+test=failover_acks",
      "+test=drop_under_load",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=spill_order",
      "+test=backpressure",
      "+test=review_cases",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rdc_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rdc_func.sdc"
    ]
  },
  "goal": {
    "figure": "ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
