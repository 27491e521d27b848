// Slice SRAM wrapper, 256 words of 64 bits
module evm_sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Chip enable is held low in test modes so that scan patterns never reach the array.
  fakeram_256x64 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce && !test_mode)
  );

endmodule
