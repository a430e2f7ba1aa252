{
  "top": "wfvbc",
  "files": [
    "rtl/wfvbc_pkg.sv",
    "rtl/wfvbc_sync.sv",
    "rtl/wfvbc_clock_gate.sv",
    "rtl/wfvbc_tag_ram.sv",
    "rtl/wfvbc_pool_ram.sv",
    "rtl/wfvbc_bank_find_first.sv",
    "rtl/wfvbc_bank_alloc.sv",
    "rtl/wfvbc_bank_input.sv",
    "rtl/wfvbc_bank_tracker.sv",
    "rtl/wfvbc_bank_tag.sv",
    "rtl/wfvbc_bank_pool_queue.sv",
    "rtl/wfvbc_bank_walker.sv",
    "rtl/wfvbc_bank_pool.sv",
    "rtl/wfvbc_bank_response.sv",
    "rtl/wfvbc_bank.sv",
    "rtl/wfvbc_skid_buffer.sv",
    "rtl/wfvbc_dispatch.sv",
    "rtl/wfvbc_response_fifo.sv",
    "rtl/wfvbc_response_merge.sv",
    "rtl/wfvbc_passthrough.sv",
    "rtl/wfvbc_ring_node.sv",
    "rtl/wfvbc_bridge_ring.sv",
    "rtl/wfvbc_bridge_main.sv",
    "rtl/wfvbc_registers.sv",
    "rtl/wfvbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
    "top": "wfvbc_tb",
    "files": [
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/wfvbc_ref_pkg.sv",
      "tb/wfvbc_stim_pkg.sv",
      "tb/wfvbc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=single_extent",
      "+test=same_set",
      "+test=alloc",
      "+test=fork_then_lookups",
      "+test=full_pool",
      "+test=long_invalidate",
      "+test=resets",
      "+test=ring",
      "+test=backpressure",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wfvbc_model.py",
  "macros": [
    "wfvbc_bank",
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wfvbc/config.mk",
    "sdc": [
      "constraints/wfvbc.func.sdc"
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
