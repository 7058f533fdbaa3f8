// Clock gate models for the scan simulation

// Yosys reads no function for these cells from the Liberty, because their latch is a
// statetable, so the simulation takes these models in their place.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latch;

  always @(*) begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_lgcp_1 (
  input  CLK,
  input  GATE,
  output GCLK
);

  reg enable_latch;

  always @(*) begin
    if (!CLK) begin
      enable_latch = GATE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
