// Reset synchronizer, asynchronous assertion and synchronous release
// With HOLD_STAGE set, a third stage keeps the reset asserted for at least three cycles
// after any assertion, however short. The core reset needs it because the slices' reset
// runs through two registers (one at the top, one in the slice): a slice goes on working
// for two cycles of a reset, and nothing it sends then may reach the top after the top's
// own reset. rst_ahead_n is released one cycle before rst_out_n, for those registers.
module evm_reset_sync #(
  parameter bit HOLD_STAGE = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_ahead_n
);

  logic released_ahead;
  logic released;

  evm_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released_ahead)
  );

  if (HOLD_STAGE) begin : g_hold
    logic hold_q;

    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        hold_q <= 1'b0;
      end else begin
        hold_q <= released_ahead;
      end
    end

    assign released = hold_q;
  end else begin : g_direct
    assign released = released_ahead;
  end

  // The tester drives the reset pin directly in test mode.
  assign rst_out_n = test_mode ? rst_in_n : released;
  assign rst_ahead_n = test_mode ? rst_in_n : released_ahead;

endmodule
