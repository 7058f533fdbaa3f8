// Complex multiply unit

module fbc_cmac (
  input  logic               clk,
  input  logic               load,
  input  logic [3:0]         negate_product,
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

  // Radix-4 Booth rows of an 18 x 18 product. The rows and their first
  // carry-save level are formed in the operand cycle and registered, so the
  // product cycle holds four carry-save levels and one adder. A product is
  // negated by the signs of its digits, which costs no adder.
  localparam int ROWS = 9;

  // Row j of a times b, the multiple 0, a or 2a of digit j, inverted when
  // the digit times the product sign is negative
  function automatic logic [18:0] booth_row(input logic signed [17:0] a, input logic [2:0] digit, input logic negative);
    logic        one;
    logic        two;
    logic [18:0] multiple;
    one = digit[1] ^ digit[0];
    two = (digit[2] && !digit[1] && !digit[0]) || (!digit[2] && digit[1] && digit[0]);
    if (one) begin
      multiple = 19'(a);
    end else if (two) begin
      multiple = {a, 1'b0};
    end else begin
      multiple = '0;
    end
    return negative ? ~multiple : multiple;
  endfunction

  // Carry-save sum of three vectors
  function automatic logic [71:0] add3(input logic [35:0] x, input logic [35:0] y, input logic [35:0] z);
    return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

  logic signed [17:0] a [4];
  logic signed [17:0] b [4];
  logic [35:0]        partial [4][6];
  logic [35:0]        negate [4];
  logic [35:0]        product [4];

  assign a[0] = a0;
  assign a[1] = a1;
  assign a[2] = a2;
  assign a[3] = a3;
  assign b[0] = b0;
  assign b[1] = b1;
  assign b[2] = b2;
  assign b[3] = b3;

  // Register the first carry-save level of the rows and the row carries
  always_ff @(posedge clk) begin
    if (load) begin
      for (int k = 0; k < 4; k++) begin
        logic [18:0] digits;
        logic [35:0] term [ROWS];
        logic [71:0] level_a;
        logic [71:0] level_b;
        logic [71:0] level_c;
        digits = {b[k], 1'b0};
        negate[k] <= '0;
        for (int j = 0; j < ROWS; j++) begin
          logic negative;
          negative = digits[2 * j + 2] ^ negate_product[k];
          term[j] = 36'($signed(booth_row(a[k], digits[2 * j +: 3], negative))) << (2 * j);
          negate[k][2 * j] <= negative;
        end
        level_a = add3(term[0], term[1], term[2]);
        level_b = add3(term[3], term[4], term[5]);
        level_c = add3(term[6], term[7], term[8]);
        partial[k][0] <= level_a[71:36];
        partial[k][1] <= level_a[35:0];
        partial[k][2] <= level_b[71:36];
        partial[k][3] <= level_b[35:0];
        partial[k][4] <= level_c[71:36];
        partial[k][5] <= level_c[35:0];
      end
    end
  end

  // Sum the remaining vectors
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [71:0] level_d;
      logic [71:0] level_e;
      logic [71:0] level_f;
      logic [71:0] level_g;
      logic [71:0] level_h;
      level_d = add3(partial[k][0], partial[k][1], partial[k][2]);
      level_e = add3(partial[k][3], partial[k][4], partial[k][5]);
      level_f = add3(level_d[71:36], level_d[35:0], level_e[71:36]);
      level_g = add3(level_f[71:36], level_f[35:0], level_e[35:0]);
      level_h = add3(level_g[71:36], level_g[35:0], negate[k]);
      product[k] = level_h[71:36] + level_h[35:0];
    end
  end

  // product registers
  always_ff @(posedge clk) begin
    p0 <= product[0];
    p1 <= product[1];
    p2 <= product[2];
    p3 <= product[3];
  end

endmodule
