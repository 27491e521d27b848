// Simulation model of fakeram7_2048x39 with the cell faults of evm_fault_pkg
module fakeram7_2048x39 (
  output reg [38:0] rd_out,
  input      [10:0] addr_in,
  input             we_in,
  input      [38:0] wd_in,
  input             clk,
  input             ce_in
);

  import evm_fault_pkg::*;

  reg [38:0] mem [0:2047];

  int position = bank_bit($sformatf("%m"));

  initial if (position >= 0) models_present[position] = 1'b1;

  function automatic bit stuck_at(int word);
    return fault_sram == position && fault_kind == FAULT_STUCK && word == cell_word;
  endfunction

  function automatic bit aggressor_at(int word);
    return fault_sram == position && fault_kind != FAULT_STUCK && word == aggressor_word;
  endfunction

  function automatic logic [38:0] stored(int word, logic [38:0] data);
    logic [38:0] result = data;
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
        for (int word = 0; word < 2048; word++) mem[word] <= 'x;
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
