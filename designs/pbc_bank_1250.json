{
  "top": "pbc_bank",
  "files": [
    "rtl/pbc_bank_pkg.sv",
    "rtl/pbc_clock_gate.sv",
    "rtl/pbc_sram_256x128.sv",
    "rtl/pbc_sram_256x64.sv",
    "rtl/pbc_sram_64x28.sv",
    "rtl/pbc_bank_write.sv",
    "rtl/pbc_bank_lookup.sv",
    "rtl/pbc_bank_read.sv",
    "rtl/pbc_rsp_queue.sv",
    "rtl/pbc_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pbc_tb",
    "files": [
      "rtl/pbc_clock_mux.sv",
      "rtl/pbc_sync.sv",
      "rtl/pbc_alloc.sv",
      "rtl/pbc_cfg.sv",
      "rtl/pbc_desc.sv",
      "rtl/pbc_ingress.sv",
      "rtl/pbc_read_dispatch.sv",
      "rtl/pbc_reset.sv",
      "rtl/pbc_rsp_merge.sv",
      "rtl/pbc_splitter.sv",
      "rtl/pbc_stagger.sv",
      "rtl/pbc_tail.sv",
      "rtl/pbc_write_bus.sv",
      "rtl/pbc_top.sv",
      "model/pbc_model_pkg.sv",
      "tb/pbc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0",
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
  "model": "model/pbc_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pbc_bank/config.mk",
    "sdc": [
      "constraints/pbc_bank.sdc"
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
