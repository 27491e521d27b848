// Internal bounds that no input can pass, bound into the RTL for the bound check

// a queue that never fills
module evm_never_full #(
  parameter int DEPTH = 4
) (
  input logic             clk,
  input logic             rst_n,
  input logic [DEPTH-1:0] occupied
);

  always @(posedge clk)
    if (rst_n) assert (!(&occupied)) else $error("%m: all %0d entries are occupied", DEPTH);

endmodule

// The generator compares a bank's read data only in the cycle after it read that bank.
module evm_bank_read_used #(
  parameter int BANKS = 2
) (
  input logic             clk,
  input logic             rst_n,
  input logic [BANKS-1:0] bank_ce,
  input logic [BANKS-1:0] bank_we,
  input logic             compare_read,
  input logic             compare_bank
);

  logic [BANKS-1:0] read_before = '0;

  always @(posedge clk) begin
    if (rst_n && compare_read)
      assert (read_before[compare_bank]) else $error("%m: bank %0d compared without a read", compare_bank);
    read_before <= bank_ce & ~bank_we;
  end

endmodule

// The fresh queue of a slice takes one value two cycles after each event of kinds 2 to 5 and
// gives one back at each update. The credit loop keeps it one entry short of full.
bind evm_slice_pipe evm_never_full #(.DEPTH(evm_pkg::SLICE_QUEUE_DEPTH)) u_fresh_bound (
  .clk      (clk),
  .rst_n    (rst_n),
  .occupied (u_fresh_queue.occupied)
);

// The dispatcher's value queues hold fresh values of events still queued at the top.
bind evm_value_queue evm_never_full #(.DEPTH(DEPTH)) u_bound (
  .clk      (clk),
  .rst_n    (rst_n),
  .occupied (occupied)
);

bind evm_generator evm_bank_read_used u_bank_bound (
  .clk          (clk),
  .rst_n        (rst_n),
  .bank_ce      (bank_ce),
  .bank_we      (bank_we),
  .compare_read (compare_read),
  .compare_bank (compare_dest[0])
);
