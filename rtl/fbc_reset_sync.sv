// Reset synchronizer

module fbc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stages;

  // assert asynchronously, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // In test mode the port drives the reset directly, so scan controls every reset pin.
  assign rst_sync_n = test_mode ? rst_n : stages[1];

endmodule
