{
  "top": "evm_slice",
  "files": ["rtl/evm_pkg.sv", "rtl/evm_sram_256x64.sv", "rtl/evm_slice_queue.sv", "rtl/evm_slice_pick.sv",
            "rtl/evm_slice_bist.sv", "rtl/evm_slice_pipe.sv", "rtl/evm_slice.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "tb/evm_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/evm_slice/setup.tcl", "sdc": ["constraints/evm_slice.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
