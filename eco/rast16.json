{
  "top": "rast",
  "files": [
    "build/rast16/eco/src/rtl/rast_clock_gate.v",
    "build/rast16/eco/src/rtl/rast_sync.v",
    "build/rast16/eco/src/rtl/rast_reset_sync.v",
    "build/rast16/eco/src/rtl/rast_regfile_128x64.v",
    "build/rast16/eco/src/rtl/rast_sram_64x256.v",
    "build/rast16/eco/src/rtl/rast_stall.v",
    "build/rast16/eco/src/rtl/rast_apb_regs.v",
    "build/rast16/eco/src/rtl/rast_config_sync.v",
    "build/rast16/eco/src/rtl/rast_input_queue.v",
    "build/rast16/eco/src/rtl/rast_convert.v",
    "build/rast16/eco/src/rtl/rast_classify.v",
    "build/rast16/eco/src/rtl/rast_splitter.v",
    "build/rast16/eco/src/rtl/rast_reciprocal.v",
    "build/rast16/eco/src/rtl/rast_project.v",
    "build/rast16/eco/src/rtl/rast_front_end.v",
    "build/rast16/eco/src/rtl/rast_fused_sum.v",
    "build/rast16/eco/src/rtl/rast_fused_product.v",
    "build/rast16/eco/src/rtl/rast_edge_setup.v",
    "build/rast16/eco/src/rtl/rast_setup_queue.v",
    "build/rast16/eco/src/rtl/rast_tile_walker.v",
    "build/rast16/eco/src/rtl/rast_coverage.v",
    "build/rast16/eco/src/rtl/rast_output_queue.v",
    "build/rast16/eco/src/rtl/rast.v"
  ],
  "inc": [
    "build/rast16/eco/src/rtl"
  ],
  "defines": {
    "SAMPLES_PER_CYCLE": "16"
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
      "build/rast16/eco/src/model/rast_model_pkg.sv",
      "build/rast16/eco/src/tb/rast_tb.sv"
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
      "+test=commit +seed=7 +period_ns=0.909",
      "+test=reset_traffic +seed=8 +verilator+rand+reset+2 +verilator+seed+8 +period_ns=0.909",
      "+test=reset_handshake +seed=9 +period_ns=0.909",
      "+test=reset_config +seed=10 +period_ns=0.909",
      "+test=drain +seed=11 +period_ns=0.909"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/rast16/eco/src/model/rast_model_pkg.sv",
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
