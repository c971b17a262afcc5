{
  "top": "pfc_tile",
  "files": [
    "rtl/pfc_pkg.sv",
    "rtl/pfc_engine.sv",
    "rtl/pfc_tile_pgm.sv",
    "rtl/pfc_tile_ld.sv",
    "rtl/pfc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pfc_cluster_tb",
    "files": [
      "rtl/pfc_pkg.sv",
      "rtl/pfc_clock_gate.sv",
      "rtl/pfc_clock_mux.sv",
      "rtl/pfc_sync2.sv",
      "rtl/pfc_test_clkgen.sv",
      "rtl/pfc_bank_ram.sv",
      "rtl/pfc_prog_ram.sv",
      "rtl/pfc_ingest.sv",
      "rtl/pfc_xbar.sv",
      "rtl/pfc_dispatch_length.sv",
      "rtl/pfc_dispatch_queue.sv",
      "rtl/pfc_dispatch.sv",
      "rtl/pfc_prog_loader.sv",
      "rtl/pfc_reorder.sv",
      "rtl/pfc_ctrl.sv",
      "rtl/pfc_cluster.sv",
      "model/pfc_model_pkg.sv",
      "tb/pfc_tb_pkg.sv",
      "tb/pfc_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=isa,scratch +seed=1",
      "+test=contention +seed=2",
      "+test=classes +seed=3",
      "+test=rewrite +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_ctrl +seed=6",
      "+test=backpressure +seed=7",
      "+test=window_deadlock",
      "+test=rare_class",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pfc_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/pfc_tile/config.mk",
    "sdc": [
      "constraints/pfc_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}