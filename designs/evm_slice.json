{
  "top": "evm_slice",
  "files": [
    "rtl/evm_pkg.sv",
    "rtl/evm_sram_256x64.sv",
    "rtl/evm_slice_queue.sv",
    "rtl/evm_slice_pick.sv",
    "rtl/evm_slice_bist.sv",
    "rtl/evm_slice_pipe.sv",
    "rtl/evm_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "evm_tb",
    "files": [
      "rtl/evm_sync.sv",
      "rtl/evm_reset_sync.sv",
      "rtl/evm_clock_gate.sv",
      "rtl/evm_clock_mux.sv",
      "rtl/evm_sram_2048x39.sv",
      "rtl/evm_test_ctrl.sv",
      "rtl/evm_reg_port.sv",
      "rtl/evm_regs.sv",
      "rtl/evm_event_queue.sv",
      "rtl/evm_gather_queue.sv",
      "rtl/evm_value_queue.sv",
      "rtl/evm_insert_queue.sv",
      "rtl/evm_reorder_buffer.sv",
      "rtl/evm_dispatch.sv",
      "rtl/evm_generator.sv",
      "rtl/evm_top_bist.sv",
      "rtl/evm_top.sv",
      "tb/evm_model.sv",
      "tb/evm_fault_pkg.sv",
      "tb/evm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=order",
      "+test=retire",
      "+test=blacklist",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=registers",
      "+test=bist",
      "+test=stamp_wrap",
      "+test=shift",
      "+test=soak"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/evm_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/evm_slice/setup.tcl",
    "sdc": [
      "constraints/evm_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
