// Clock gate with test enable

module fbc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  // Only the test-enabled latch cell is used, so shift edges always pass in test mode.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_mode),
    .GCLK (gated_clk)
  );

endmodule
