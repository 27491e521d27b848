// Simulation model of fakeram_256x64 with the cell faults of evm_fault_pkg
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0] addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  import evm_fault_pkg::*;

  reg [63:0] mem [0:255];

  int position = slice_sram_bit($sformatf("%m"));

  initial if (position >= 0) models_present[position] = 1'b1;

  function automatic bit stuck_at(int word);
    return fault_sram == position && fault_kind == FAULT_STUCK && word == cell_word;
  endfunction

  function automatic bit aggressor_at(int word);
    return fault_sram == position && fault_kind != FAULT_STUCK && word == aggressor_word;
  endfunction

  function automatic logic [63:0] stored(int word, logic [63:0] data);
    logic [63:0] result = data;
    if (stuck_at(word)) result[cell_bit] = stuck_value;
    return result;
  endfunction

  // The kit's model ORs a write into the old word, and here the word is written whole. In all
  // else it behaves as the kit's: a read in a write cycle returns the old word, rd_out is
  // unknown after a cycle without chip enable, and an unknown address or write enable
  // corrupts the whole array.
  always @(posedge clk) begin
    if (ce_in) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (int word = 0; word < 256; word++) mem[word] <= 'x;
      end else if (we_in) begin
        mem[addr_in] <= stored(int'(addr_in), wd_in);
        if (aggressor_at(int'(addr_in)))
          mem[cell_word][cell_bit] <= coupled(mem[cell_word][cell_bit], mem[addr_in][aggressor_bit],
                                              wd_in[aggressor_bit]);
      end
      rd_out <= stored(int'(addr_in), mem[addr_in]);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
