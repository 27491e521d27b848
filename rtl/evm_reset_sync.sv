// Reset synchronizer, asynchronous assertion and synchronous release
// With HOLD set, two stages behind the synchronizer keep the reset asserted longer. The
// core reset takes them: its registers can see an assertion a cycle late behind their
// tree, and the slices' reset runs through two more registers (one at the top, one in the
// slice), so a slice can go on sending for up to three cycles of a reset. With the hold
// stages all of that still lands while the top is in reset. rst_ahead_n is released one
// cycle before rst_out_n, for the slices' registers.
module evm_reset_sync #(
  parameter bit HOLD = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_ahead_n
);

  logic released_sync;
  logic released_ahead;
  logic released;

  evm_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released_sync)
  );

  if (HOLD) begin : g_hold
    logic [1:0] hold_q;

    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        hold_q <= '0;
      end else begin
        hold_q <= {hold_q[0], released_sync};
      end
    end

    assign released_ahead = hold_q[0];
    assign released = hold_q[1];
  end else begin : g_direct
    assign released_ahead = released_sync;
    assign released = released_sync;
  end

  // The tester drives the reset pin directly in test mode.
  assign rst_out_n = test_mode ? rst_in_n : released;
  assign rst_ahead_n = test_mode ? rst_in_n : released_ahead;

endmodule
