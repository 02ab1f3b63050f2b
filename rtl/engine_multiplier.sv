// Complex multiplier of three real multipliers, with the exact product three cycles after its operands.
module engine_multiplier (
  input  logic               clk,
  input  logic signed [20:0] x_real,
  input  logic signed [20:0] x_imag,
  input  logic signed [20:0] y_real,
  input  logic signed [20:0] y_imag,
  output logic signed [42:0] product_real,
  output logic signed [42:0] product_imag
);

  // (xr + j xi)(yr + j yi) with k1 = yr (xr + xi), k2 = xr (yi - yr), k3 = xi (yr + yi):
  // real = k1 - k3, imaginary = k1 + k2.

  // PRE-ADDITION
  logic signed [21:0] sum_x;
  logic signed [21:0] difference_y;
  logic signed [21:0] sum_y;
  logic signed [20:0] factor_1;
  logic signed [20:0] factor_2;
  logic signed [20:0] factor_3;

  always_ff @(posedge clk) begin
    sum_x <= 22'(x_real) + 22'(x_imag);
    difference_y <= 22'(y_imag) - 22'(y_real);
    sum_y <= 22'(y_real) + 22'(y_imag);
    factor_1 <= y_real;
    factor_2 <= x_real;
    factor_3 <= x_imag;
  end

  // PARTIAL PRODUCTS
  // Each 21x22 product is split at bit 11 of its wide operand, so a stage holds a 21x12 array.
  logic signed [32:0] low_1;
  logic signed [32:0] low_2;
  logic signed [32:0] low_3;
  logic signed [31:0] high_1;
  logic signed [31:0] high_2;
  logic signed [31:0] high_3;

  always_ff @(posedge clk) begin
    low_1 <= factor_1 * $signed({1'b0, sum_x[10:0]});
    low_2 <= factor_2 * $signed({1'b0, difference_y[10:0]});
    low_3 <= factor_3 * $signed({1'b0, sum_y[10:0]});
    high_1 <= factor_1 * $signed(sum_x[21:11]);
    high_2 <= factor_2 * $signed(difference_y[21:11]);
    high_3 <= factor_3 * $signed(sum_y[21:11]);
  end

  // SUMS
  logic signed [44:0] term_1;
  logic signed [44:0] term_2;
  logic signed [44:0] term_3;

  assign term_1 = (45'(high_1) <<< 11) + 45'(low_1);
  assign term_2 = (45'(high_2) <<< 11) + 45'(low_2);
  assign term_3 = (45'(high_3) <<< 11) + 45'(low_3);

  // The true real and imaginary parts fit 43 bits, so the wider sums are truncated exactly.
  logic signed [44:0] real_sum;
  logic signed [44:0] imag_sum;

  assign real_sum = term_1 - term_3;
  assign imag_sum = term_1 + term_2;

  always_ff @(posedge clk) begin
    product_real <= real_sum[42:0];
    product_imag <= imag_sum[42:0];
  end

endmodule
