{
  "top": "cheviot_tlb",
  "files": [
    "rtl/cheviot_tlb.sv",
    "rtl/clock_gate.sv",
    "rtl/coal_bit_count.sv",
    "rtl/coal_compact.sv",
    "rtl/coal_context.sv",
    "rtl/coal_count.sv",
    "rtl/coal_merge.sv",
    "rtl/coal_miss_queue.sv",
    "rtl/coal_prefix_count.sv",
    "rtl/coal_slot.sv",
    "rtl/coal_sort_layer.sv",
    "rtl/coal_split.sv",
    "rtl/coalescer.sv",
    "rtl/regfile_32x46.sv",
    "rtl/sram_128x64.sv",
    "rtl/sync_reset.sv",
    "rtl/tlb_bank_state.sv",
    "rtl/tlb_banks.sv",
    "rtl/top_axi_regs.sv",
    "rtl/top_bank_arbiter.sv",
    "rtl/top_inv_engine.sv",
    "rtl/top_ldret_stage.sv",
    "rtl/top_lookup_delay.sv",
    "rtl/top_pmt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cheviot_tlb_tb",
    "files": [
      "tb/cheviot_tlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=misses",
      "+test=invalidation",
      "+test=aclk",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=tags",
      "+test=replacement",
      "+test=fill_window",
      "+test=wake_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cheviot_tlb.py",
  "macros": [
    "coalescer",
    "tlb_banks",
    "fakeregfile_32x46",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cheviot_tlb.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ]
}
