{
  "top": "xfb",
  "files": [
    "rtl/xfb_sync.sv",
    "rtl/xfb_reset_sync.sv",
    "rtl/xfb_icg.sv",
    "rtl/xfb_sram_128x64.sv",
    "rtl/xfb_sram_64x64.sv",
    "rtl/xfb_ingress.sv",
    "rtl/xfb_store_write.sv",
    "rtl/xfb_store.sv",
    "rtl/xfb_retire.sv",
    "rtl/xfb_prim_asm.sv",
    "rtl/xfb_packer.sv",
    "rtl/xfb_line_queue.sv",
    "rtl/xfb_axi_wr.sv",
    "rtl/xfb_ring_node.sv",
    "rtl/xfb_regs.sv",
    "rtl/xfb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "xfb_tb",
    "files": [
      "tb/xfb_ref.sv",
      "tb/xfb_traffic.sv",
      "tb/xfb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=topology +seed=2",
      "+test=lines +seed=3",
      "+test=axi +seed=4",
      "+test=errors +seed=5",
      "+test=ring +seed=6",
      "+test=reset_clk +seed=7",
      "+test=reset_ring +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=reset_random +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=duplicates +seed=11",
      "+test=descriptors +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/xfb_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow.mk",
    "sdc": [
      "constraints/xfb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}