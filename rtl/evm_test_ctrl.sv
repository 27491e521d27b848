// Group clock gates and the staggered shift ring.
//
// In func and capture every group gate is open. In shift a one-hot ring on
// the root clock opens one gate per core cycle, in the order top, slice 0,
// slice 1, slice 2, slice 3, so each group shifts once every five cycles.
// While scan_en is low the ring is held at the top's phase, which fixes the
// phase of every chain from the rise of scan_en.
module evm_test_ctrl (
  input  logic       clk,
  input  logic       reg_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       clk_top,
  output logic [3:0] clk_slice,
  output logic       reg_clk_int
);

  logic       shifting;
  logic [4:0] ring_q;
  logic [4:0] enable;

  assign shifting = test_mode & scan_en;

  // Phase ring, not on a scan chain
  always_ff @(posedge clk) begin
    if (!shifting) begin
      ring_q <= 5'b00001;
    end else begin
      ring_q <= {ring_q[3:0], ring_q[4]};
    end
  end

  assign enable = {5{~shifting}} | ring_q;

  // Group clock gates
  evm_clock_gate u_cg_top (
    .clk    (clk),
    .enable (enable[0]),
    .gclk   (clk_top)
  );

  evm_clock_gate u_cg_slice0 (
    .clk    (clk),
    .enable (enable[1]),
    .gclk   (clk_slice[0])
  );

  evm_clock_gate u_cg_slice1 (
    .clk    (clk),
    .enable (enable[2]),
    .gclk   (clk_slice[1])
  );

  evm_clock_gate u_cg_slice2 (
    .clk    (clk),
    .enable (enable[3]),
    .gclk   (clk_slice[2])
  );

  evm_clock_gate u_cg_slice3 (
    .clk    (clk),
    .enable (enable[4]),
    .gclk   (clk_slice[3])
  );

  // The register port runs on the top group clock in test modes.
  evm_clock_mux u_reg_clk_mux (
    .clk_a   (reg_clk),
    .clk_b   (clk_top),
    .select  (test_mode),
    .clk_out (reg_clk_int)
  );

endmodule
