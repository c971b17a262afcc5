{
  "top": "pfc_cluster",
  "files": [
    "rtl/pfc_pkg.sv",
    "rtl/pfc_clock_gate.sv",
    "rtl/pfc_clock_mux.sv",
    "rtl/pfc_sync2.sv",
    "rtl/pfc_test_clkgen.sv",
    "rtl/pfc_engine.sv",
    "rtl/pfc_tile_pgm.sv",
    "rtl/pfc_tile_ld.sv",
    "rtl/pfc_tile.sv",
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
    "rtl/pfc_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "test_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfc_cluster_tb",
    "files": [
      "model/pfc_model_pkg.sv",
      "tb/pfc_tb_pkg.sv",
      "tb/pfc_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=isa,compare,scratch +seed=1",
      "+test=contention +seed=2",
      "+test=classes +seed=3",
      "+test=rewrite +seed=4",
      "+test=reset_core,reset_staging,reset_ready +seed=5",
      "+test=reset_ctrl,reset_ctrl_staging,reset_ctrl_cut +seed=6",
      "+test=backpressure +seed=7",
      "+test=window_deadlock",
      "+test=rare_class,copies,copies_pair",
      "+test=registers,shift"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pfc_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "pfc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pfc_cluster/config.mk",
    "sdc": [
      "constraints/pfc_cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "engine_cycles_per_packet",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}