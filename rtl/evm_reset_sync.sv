// Reset synchronizer, asynchronous assertion and synchronous release
module evm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  evm_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  // The tester drives the reset pin directly in test mode.
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
