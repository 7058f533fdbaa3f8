// Step size divider

module fbc_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] step,
  input  logic [15:0] divisor,
  output logic        busy,
  output logic        finishing,
  output logic        done,
  output logic [15:0] quotient
);

  logic [15:0] remainder;
  logic [15:0] divisor_q;
  logic [17:0] divisor_3x;
  logic [15:0] dividend_bits;
  logic [3:0]  count;
  logic [17:0] trial;
  logic [18:0] minus_1x;
  logic [18:0] minus_2x;
  logic [18:0] minus_3x;
  logic [1:0]  digit;
  logic [17:0] remainder_next;

  // radix-4 step: compare the next two dividend bits against 1, 2 and 3 divisors
  assign trial    = {remainder, dividend_bits[15:14]};
  assign minus_1x = {1'b0, trial} - {3'b000, divisor_q};
  assign minus_2x = {1'b0, trial} - {2'b00, divisor_q, 1'b0};
  assign minus_3x = {1'b0, trial} - {1'b0, divisor_3x};

  always_comb begin
    if (!minus_3x[18]) begin
      digit = 2'd3;
      remainder_next = minus_3x[17:0];
    end else if (!minus_2x[18]) begin
      digit = 2'd2;
      remainder_next = minus_2x[17:0];
    end else if (!minus_1x[18]) begin
      digit = 2'd1;
      remainder_next = minus_1x[17:0];
    end else begin
      digit = 2'd0;
      remainder_next = trial;
    end
  end

  // last quotient digit in this cycle, done in the next
  assign finishing = busy && !start && count == 4'd1;

  // two quotient bits a cycle, dividend step * 2^15
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      done          <= 1'b0;
      count         <= '0;
      remainder     <= '0;
      divisor_q     <= '0;
      divisor_3x    <= '0;
      dividend_bits <= '0;
      quotient      <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy          <= 1'b1;
        count         <= 4'd8;
        remainder     <= {1'b0, step[15:1]};
        divisor_q     <= divisor;
        divisor_3x    <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
        dividend_bits <= {step[0], 15'd0};
      end else if (busy) begin
        remainder     <= remainder_next[15:0];
        quotient      <= {quotient[13:0], digit};
        dividend_bits <= {dividend_bits[13:0], 2'b00};
        count         <= count - 4'd1;
        if (count == 4'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
