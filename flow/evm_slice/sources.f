rtl/evm_pkg.sv
rtl/evm_sram_256x64.sv
rtl/evm_slice_queue.sv
rtl/evm_slice_pick.sv
rtl/evm_slice_pipe.sv
rtl/evm_slice_bist.sv
rtl/evm_slice.sv
