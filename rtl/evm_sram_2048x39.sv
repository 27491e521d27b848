// Blacklist bank wrapper, 2048 words of 39 bits
module evm_sram_2048x39 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  // Chip enable is held low in test modes so that scan patterns never reach the array.
  fakeram7_2048x39 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce && !test_mode)
  );

endmodule
