// Static clock mux
module evm_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  // The select is a static mode pin (test_mode), so no glitch-free switching is needed.
  logic select_n;

  INVx1_ASAP7_75t_R u_cell_invert (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_cell_select (
    .A1 (clk_a),
    .A2 (select_n),
    .B1 (clk_b),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
