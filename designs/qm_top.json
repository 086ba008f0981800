{
  "top": "qm_top",
  "files": [
    "rtl/qm_top.v",
    "rtl/qm_core_port.v",
    "rtl/qm_apb_slave.v",
    "rtl/qm_sync.v",
    "rtl/qm_config_bridge.v",
    "rtl/qm_reset_sync.v",
    "rtl/qm_sram_2p_64x64.v",
    "rtl/qm_tap.v",
    "rtl/qm_test_ctrl.v",
    "rtl/qm_top_mbist.v",
    "rtl/qm_wake_router.v",
    "rtl/qm_wake_store.v",
    "rtl/qm_slice.v",
    "rtl/qm_input_queue.v",
    "rtl/qm_clock_gate.v",
    "rtl/qm_pipeline.v",
    "rtl/qm_forward.v",
    "rtl/qm_update.v",
    "rtl/qm_sram_2p_128x64.v",
    "rtl/qm_sram_sp_256x64.v",
    "rtl/qm_allocator.v",
    "rtl/qm_slice_control.v",
    "rtl/qm_slice_mbist.v",
    "rtl/qm_mbist_compare.v",
    "rtl/qm_mbist_march.v",
    "rtl/qm_token_xbar.v",
    "rtl/qm_wake_fifo.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "preset_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qm_tb",
    "files": [
      "model/qm_model.sv",
      "tb/qm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bist",
      "+test=blocking",
      "+test=errors",
      "+test=config",
      "+test=conflict",
      "+test=stress +seed=1",
      "+test=reset_clk +verilator+rand+reset+2",
      "+test=reset_apb +verilator+rand+reset+2",
      "+test=reset_tap +verilator+rand+reset+2",
      "+test=reset_all +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/qm_model.sv",
  "macros": [
    "qm_slice",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/qm_top.tcl",
    "sdc": [
      "constraints/qm_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
