// Integrated clock gate
module evm_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gclk
);

  ICGx2_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (gclk)
  );

endmodule
