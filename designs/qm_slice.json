{
  "top": "qm_slice",
  "files": [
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qm_tb",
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
      "model/qm_model.sv",
      "tb/qm_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bist",
      "+test=blocking",
      "+test=errors",
      "+test=config",
      "+test=conflict",
      "+test=stress +seed=1",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_tap",
      "+test=reset_all"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/qm_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/qm_slice.tcl",
    "sdc": [
      "constraints/qm_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
