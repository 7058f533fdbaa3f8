// Step size divider

module fbc_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] step,
  input  logic [15:0] divisor,
  output logic        busy,
  output logic        done,
  output logic [15:0] quotient
);

  logic [15:0] remainder;
  logic [15:0] divisor_q;
  logic [15:0] dividend_bits;
  logic [4:0]  count;
  logic [16:0] trial;
  logic        fits;

  // restoring step on the next dividend bit
  assign trial = {remainder, dividend_bits[15]};
  assign fits  = trial >= {1'b0, divisor_q};

  // one quotient bit a cycle, dividend step * 2^15
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      done          <= 1'b0;
      count         <= '0;
      remainder     <= '0;
      divisor_q     <= '0;
      dividend_bits <= '0;
      quotient      <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy          <= 1'b1;
        count         <= 5'd16;
        remainder     <= {1'b0, step[15:1]};
        divisor_q     <= divisor;
        dividend_bits <= {step[0], 15'd0};
      end else if (busy) begin
        if (fits) begin
          remainder <= trial[15:0] - divisor_q;
        end else begin
          remainder <= trial[15:0];
        end
        quotient      <= {quotient[14:0], fits};
        dividend_bits <= {dividend_bits[14:0], 1'b0};
        count         <= count - 5'd1;
        if (count == 5'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
