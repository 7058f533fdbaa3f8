// Complex multiply unit

module fbc_cmac (
  input  logic               clk,
  input  logic               load,
  input  logic signed [17:0] a0,
  input  logic signed [17:0] b0,
  input  logic signed [17:0] a1,
  input  logic signed [17:0] b1,
  input  logic signed [17:0] a2,
  input  logic signed [17:0] b2,
  input  logic signed [17:0] a3,
  input  logic signed [17:0] b3,
  output logic signed [35:0] p0,
  output logic signed [35:0] p1,
  output logic signed [35:0] p2,
  output logic signed [35:0] p3
);

  logic signed [17:0] a0_q;
  logic signed [17:0] b0_q;
  logic signed [17:0] a1_q;
  logic signed [17:0] b1_q;
  logic signed [17:0] a2_q;
  logic signed [17:0] b2_q;
  logic signed [17:0] a3_q;
  logic signed [17:0] b3_q;

  // operand registers
  always_ff @(posedge clk) begin
    if (load) begin
      a0_q <= a0;
      b0_q <= b0;
      a1_q <= a1;
      b1_q <= b1;
      a2_q <= a2;
      b2_q <= b2;
      a3_q <= a3;
      b3_q <= b3;
    end
  end

  // product registers, a full period each
  always_ff @(posedge clk) begin
    p0 <= a0_q * b0_q;
    p1 <= a1_q * b1_q;
    p2 <= a2_q * b2_q;
    p3 <= a3_q * b3_q;
  end

endmodule
