{
  "top": "evm_top",
  "files": [
    "build/eco1/rtl/evm_pkg.sv",
    "build/eco1/rtl/evm_sync.sv",
    "build/eco1/rtl/evm_reset_sync.sv",
    "build/eco1/rtl/evm_clock_gate.sv",
    "build/eco1/rtl/evm_clock_mux.sv",
    "build/eco1/rtl/evm_sram_2048x39.sv",
    "build/eco1/rtl/evm_test_ctrl.sv",
    "build/eco1/rtl/evm_reg_port.sv",
    "build/eco1/rtl/evm_regs.sv",
    "build/eco1/rtl/evm_event_queue.sv",
    "build/eco1/rtl/evm_gather_queue.sv",
    "build/eco1/rtl/evm_value_queue.sv",
    "build/eco1/rtl/evm_insert_queue.sv",
    "build/eco1/rtl/evm_reorder_buffer.sv",
    "build/eco1/rtl/evm_dispatch.sv",
    "build/eco1/rtl/evm_generator.sv",
    "build/eco1/rtl/evm_top_bist.sv",
    "build/eco1/rtl/evm_sram_256x64.sv",
    "build/eco1/rtl/evm_slice_queue.sv",
    "build/eco1/rtl/evm_slice_pick.sv",
    "build/eco1/rtl/evm_slice_pipe.sv",
    "build/eco1/rtl/evm_slice_bist.sv",
    "build/eco1/rtl/evm_slice.sv",
    "build/eco1/rtl/evm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "evm_tb",
    "files": [
      "build/eco1/tb/evm_model.sv",
      "build/eco1/tb/evm_fault_pkg.sv",
      "build/eco1/tb/evm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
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
  "model": "build/eco1/tb/evm_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "evm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/evm_top_eco1/setup.tcl",
    "sdc": [
      "constraints/evm_top.func.sdc"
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
