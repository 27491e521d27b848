rtl/evm_pkg.sv
rtl/evm_sync.sv
rtl/evm_reset_sync.sv
rtl/evm_clock_gate.sv
rtl/evm_clock_mux.sv
rtl/evm_sram_2048x39.sv
rtl/evm_test_ctrl.sv
rtl/evm_reg_port.sv
rtl/evm_regs.sv
rtl/evm_event_queue.sv
rtl/evm_gather_queue.sv
rtl/evm_value_queue.sv
rtl/evm_insert_queue.sv
rtl/evm_reorder_buffer.sv
rtl/evm_dispatch.sv
rtl/evm_generator.sv
rtl/evm_top_bist.sv
rtl/evm_sram_256x64.sv
rtl/evm_slice_queue.sv
rtl/evm_slice_pick.sv
rtl/evm_slice_pipe.sv
rtl/evm_slice_bist.sv
rtl/evm_slice.sv
rtl/evm_top.sv
