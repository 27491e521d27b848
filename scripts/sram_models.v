// fakeram models for gate-level simulation
//
// The kit's own models don't parse in Icarus (an edge in a specify path) and OR each write
// into the old word. These write the word whole and otherwise behave as the kit's do: a
// read lands on the clock edge, and rd_out is unknown after a cycle without chip enable.
`define FAKERAM(name, words, address_bits, data_bits) \
module name ( \
  output reg [data_bits-1:0] rd_out, \
  input [address_bits-1:0] addr_in, \
  input we_in, \
  input [data_bits-1:0] wd_in, \
  input clk, \
  input ce_in); \
  reg [data_bits-1:0] memory [0:words-1]; \
  integer word; \
  always @(posedge clk) begin \
    if (ce_in) begin \
      if (^{we_in, addr_in} === 1'bx) \
        for (word = 0; word < words; word = word + 1) memory[word] <= {data_bits{1'bx}}; \
      else if (we_in) \
        memory[addr_in] <= wd_in; \
      rd_out <= memory[addr_in]; \
    end else begin \
      rd_out <= {data_bits{1'bx}}; \
    end \
  end \
endmodule

`FAKERAM(fakeram_256x64, 256, 8, 64)
`FAKERAM(fakeram7_2048x39, 2048, 11, 39)
