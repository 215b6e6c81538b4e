{
  "top": "rast",
  "files": [
    "rtl/rast_clock_gate.v",
    "rtl/rast_sync.v",
    "rtl/rast_reset_sync.v",
    "rtl/rast_regfile_128x64.v",
    "rtl/rast_sram_64x256.v",
    "rtl/rast_stall.v",
    "rtl/rast_apb_regs.v",
    "rtl/rast_config_sync.v",
    "rtl/rast_input_queue.v",
    "rtl/rast_convert.v",
    "rtl/rast_classify.v",
    "rtl/rast_splitter.v",
    "rtl/rast_reciprocal.v",
    "rtl/rast_project.v",
    "rtl/rast_front_end.v",
    "rtl/rast_fused_sum.v",
    "rtl/rast_fused_product.v",
    "rtl/rast_edge_setup.v",
    "rtl/rast_setup_queue.v",
    "rtl/rast_tile_walker.v",
    "rtl/rast_coverage.v",
    "rtl/rast_output_queue.v",
    "rtl/rast.v"
  ],
  "inc": [
    "rtl"
  ],
  "defines": {
    "SAMPLES_PER_CYCLE": "16",
    "RAST_REVISION": "2"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rast_tb",
    "files": [
      "model/rast_model_pkg.sv",
      "tb/rast_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.909",
      "+test=random +seed=1 +period_ns=0.909",
      "+test=random +seed=2 +period_ns=0.909",
      "+test=split +seed=3 +period_ns=0.909",
      "+test=corner +seed=4 +period_ns=0.909",
      "+test=bigtri +seed=5 +period_ns=0.909",
      "+test=backpressure +seed=6 +period_ns=0.909",
      "+test=commit,commit,commit,commit,commit +seed=7,25,52,8,28 +period_ns=0.909",
      "+test=reset_traffic +seed=8 +verilator+rand+reset+2 +verilator+seed+8 +period_ns=0.909",
      "+test=reset_handshake,reset_refresh +seed=9 +period_ns=0.909",
      "+test=reset_config,reset_release,reset_ports +seed=10 +period_ns=0.909",
      "+test=drain +seed=11 +period_ns=0.909"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rast_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rast16.mk",
    "sdc": [
      "constraints/rast_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
