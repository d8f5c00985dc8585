{
  "top": "pbc_top",
  "files": [
    "build/eco/source/rtl/pbc_bank_pkg.sv",
    "build/eco/source/rtl/pbc_clock_gate.sv",
    "build/eco/source/rtl/pbc_clock_mux.sv",
    "build/eco/source/rtl/pbc_sync.sv",
    "build/eco/source/rtl/pbc_sram_256x128.sv",
    "build/eco/source/rtl/pbc_sram_256x64.sv",
    "build/eco/source/rtl/pbc_sram_64x28.sv",
    "build/eco/source/rtl/pbc_bank_write.sv",
    "build/eco/source/rtl/pbc_bank_lookup.sv",
    "build/eco/source/rtl/pbc_bank_read.sv",
    "build/eco/source/rtl/pbc_rsp_queue.sv",
    "build/eco/source/rtl/pbc_bank.sv",
    "build/eco/source/rtl/pbc_alloc.sv",
    "build/eco/source/rtl/pbc_cfg.sv",
    "build/eco/source/rtl/pbc_desc.sv",
    "build/eco/source/rtl/pbc_ingress.sv",
    "build/eco/source/rtl/pbc_read_dispatch.sv",
    "build/eco/source/rtl/pbc_reset.sv",
    "build/eco/source/rtl/pbc_rsp_merge.sv",
    "build/eco/source/rtl/pbc_splitter.sv",
    "build/eco/source/rtl/pbc_stagger.sv",
    "build/eco/source/rtl/pbc_tail.sv",
    "build/eco/source/rtl/pbc_write_bus.sv",
    "build/eco/source/rtl/pbc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pbc_tb",
    "files": [
      "build/eco/source/model/pbc_model_pkg.sv",
      "build/eco/source/tb/pbc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=protocols",
      "+test=backpressure",
      "+test=capacity",
      "+test=races",
      "+test=release",
      "+test=readrate",
      "+test=cfg +mem_faults",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=shift +clk_ps=800"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/source/model/pbc_model_pkg.sv",
  "macros": [
    "pbc_bank",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pbc_top/config.mk",
    "sdc": [
      "constraints/pbc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
