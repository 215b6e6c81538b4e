{
  "top": "rast",
  "files": [
    "build/eco/src/rtl/rast_clock_gate.v",
    "build/eco/src/rtl/rast_sync.v",
    "build/eco/src/rtl/rast_reset_sync.v",
    "build/eco/src/rtl/rast_regfile_128x64.v",
    "build/eco/src/rtl/rast_sram_64x256.v",
    "build/eco/src/rtl/rast_stall.v",
    "build/eco/src/rtl/rast_apb_regs.v",
    "build/eco/src/rtl/rast_config_sync.v",
    "build/eco/src/rtl/rast_input_queue.v",
    "build/eco/src/rtl/rast_convert.v",
    "build/eco/src/rtl/rast_classify.v",
    "build/eco/src/rtl/rast_splitter.v",
    "build/eco/src/rtl/rast_reciprocal.v",
    "build/eco/src/rtl/rast_project.v",
    "build/eco/src/rtl/rast_front_end.v",
    "build/eco/src/rtl/rast_fused_sum.v",
    "build/eco/src/rtl/rast_fused_product.v",
    "build/eco/src/rtl/rast_edge_setup.v",
    "build/eco/src/rtl/rast_setup_queue.v",
    "build/eco/src/rtl/rast_tile_walker.v",
    "build/eco/src/rtl/rast_coverage.v",
    "build/eco/src/rtl/rast_output_queue.v",
    "build/eco/src/rtl/rast.v"
  ],
  "inc": [
    "build/eco/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco/src/model/rast_model_pkg.sv",
      "build/eco/src/tb/rast_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=split +seed=3",
      "+test=corner +seed=4",
      "+test=bigtri +seed=5",
      "+test=backpressure +seed=6",
      "+test=commit +seed=7",
      "+test=reset_traffic +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_handshake +seed=9",
      "+test=reset_config +seed=10",
      "+test=drain +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/rast_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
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
