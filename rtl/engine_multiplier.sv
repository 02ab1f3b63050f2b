// Complex multiplier of three real radix-4 Booth multipliers, with the exact product four cycles after its operands.
module engine_multiplier (
  input  logic               clk,
  input  logic signed [20:0] x_real,
  input  logic signed [20:0] x_imag,
  input  logic signed [20:0] y_real,
  input  logic signed [20:0] y_imag,
  input  logic               negate,        // one cycle after the operands
  output logic signed [42:0] product_real,
  output logic signed [42:0] product_imag
);

  // (xr + j xi)(yr + j yi) with k1 = yr (xr + xi), k2 = xr (yi - yr), k3 = xi (yr + yi):
  // real = k1 - k3, imaginary = k1 + k2. Each real product takes the 21-bit factor as Booth
  // digits and the 22-bit sum as multiplicand. All rows are summed modulo 2^43, which is exact
  // because both parts and their negations fit 43 bits. A negated product flips every digit.
  localparam int WIDTH = 43;
  localparam int DIGITS = 11;

  // OPERAND REGISTERS
  logic signed [20:0] operand_x_real;
  logic signed [20:0] operand_x_imag;
  logic signed [20:0] operand_y_real;
  logic signed [20:0] operand_y_imag;

  always_ff @(posedge clk) begin
    operand_x_real <= x_real;
    operand_x_imag <= x_imag;
    operand_y_real <= y_real;
    operand_y_imag <= y_imag;
  end

  // PRE-ADDITION AND DIGITS
  // Digit i of a 21-bit factor from bits 2i+1, 2i and 2i-1, as {negative, two, one}
  function automatic logic [3*DIGITS-1:0] booth_digits(input logic [20:0] factor, input logic flip);
    logic [23:0] padded;
    logic [3*DIGITS-1:0] result;
    padded = {factor[20], factor[20], factor, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      result[digit] = padded[2 * digit + 1] ^ padded[2 * digit];
      result[DIGITS + digit] = (padded[2 * digit + 2] & ~padded[2 * digit + 1] & ~padded[2 * digit])
                             | (~padded[2 * digit + 2] & padded[2 * digit + 1] & padded[2 * digit]);
      result[2 * DIGITS + digit] = padded[2 * digit + 2] ^ flip;
    end
    return result;
  endfunction

  logic signed [21:0]  sum_x;
  logic signed [21:0]  difference_y;
  logic signed [21:0]  sum_y;
  logic [3*DIGITS-1:0] digits_1;
  logic [3*DIGITS-1:0] digits_2;
  logic [3*DIGITS-1:0] digits_3;

  // k3 enters negated
  always_ff @(posedge clk) begin
    sum_x <= 22'(operand_x_real) + 22'(operand_x_imag);
    difference_y <= 22'(operand_y_imag) - 22'(operand_y_real);
    sum_y <= 22'(operand_y_real) + 22'(operand_y_imag);
    digits_1 <= booth_digits(operand_y_real, negate);
    digits_2 <= booth_digits(operand_x_real, negate);
    digits_3 <= booth_digits(operand_x_imag, !negate);
  end

  // PARTIAL PRODUCTS
  // Row i is the 23-bit two's complement of +-{0, 1, 2} times the multiplicand, at bit 2i. A
  // negative row is only complemented, and its +1 goes into the last row. The sign bit of each
  // row is inverted and the constant -2^(22+2i) joins the last row, so no row is sign-extended.
  function automatic logic [WIDTH-1:0] booth_row(input logic [21:0] multiplicand, input logic one,
                                                  input logic two, input logic negative, input int digit);
    logic [22:0] extended;
    logic [22:0] magnitude;
    logic [22:0] signed_row;
    extended = {multiplicand[21], multiplicand};
    if (one) begin
      magnitude = extended;
    end else if (two) begin
      magnitude = {multiplicand, 1'b0};
    end else begin
      magnitude = '0;
    end
    signed_row = negative ? ~magnitude : magnitude;
    return WIDTH'({~signed_row[22], signed_row[21:0]}) << (2 * digit);
  endfunction

  function automatic logic [WIDTH-1:0] last_row(input logic [DIGITS-1:0] negative);
    logic [WIDTH-1:0] row;
    row = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      row = row - (WIDTH'(1) << (22 + 2 * digit));
    end
    for (int digit = 0; digit < DIGITS; digit++) begin
      row[2 * digit] = negative[digit];
    end
    return row;
  endfunction

  function automatic logic [WIDTH-1:0] sum_bits(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                 input logic [WIDTH-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] carry_bits(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                   input logic [WIDTH-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [WIDTH-1:0] rows [3][DIGITS + 1];

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      rows[0][digit] = booth_row(sum_x, digits_1[digit], digits_1[DIGITS + digit],
                                 digits_1[2 * DIGITS + digit], digit);
      rows[1][digit] = booth_row(difference_y, digits_2[digit], digits_2[DIGITS + digit],
                                 digits_2[2 * DIGITS + digit], digit);
      rows[2][digit] = booth_row(sum_y, digits_3[digit], digits_3[DIGITS + digit],
                                 digits_3[2 * DIGITS + digit], digit);
    end
    rows[0][DIGITS] = last_row(digits_1[2 * DIGITS +: DIGITS]);
    rows[1][DIGITS] = last_row(digits_2[2 * DIGITS +: DIGITS]);
    rows[2][DIGITS] = last_row(digits_3[2 * DIGITS +: DIGITS]);
  end

  // REDUCTION
  // Twelve rows of each product to two in five carry-save levels: k1, k2 and -k3.
  logic [WIDTH-1:0] reduced [3][2];

  for (genvar term = 0; term < 3; term++) begin : g_term
    logic [WIDTH-1:0] level_1 [8];
    logic [WIDTH-1:0] level_2 [6];
    logic [WIDTH-1:0] level_3 [4];
    logic [WIDTH-1:0] level_4 [3];

    for (genvar group = 0; group < 4; group++) begin : g_level_1
      assign level_1[2 * group] = sum_bits(rows[term][3 * group], rows[term][3 * group + 1], rows[term][3 * group + 2]);
      assign level_1[2 * group + 1] = carry_bits(rows[term][3 * group], rows[term][3 * group + 1], rows[term][3 * group + 2]);
    end

    for (genvar group = 0; group < 2; group++) begin : g_level_2
      assign level_2[2 * group] = sum_bits(level_1[3 * group], level_1[3 * group + 1], level_1[3 * group + 2]);
      assign level_2[2 * group + 1] = carry_bits(level_1[3 * group], level_1[3 * group + 1], level_1[3 * group + 2]);
    end

    assign level_2[4] = level_1[6];
    assign level_2[5] = level_1[7];

    for (genvar group = 0; group < 2; group++) begin : g_level_3
      assign level_3[2 * group] = sum_bits(level_2[3 * group], level_2[3 * group + 1], level_2[3 * group + 2]);
      assign level_3[2 * group + 1] = carry_bits(level_2[3 * group], level_2[3 * group + 1], level_2[3 * group + 2]);
    end

    assign level_4[0] = sum_bits(level_3[0], level_3[1], level_3[2]);
    assign level_4[1] = carry_bits(level_3[0], level_3[1], level_3[2]);
    assign level_4[2] = level_3[3];

    assign reduced[term][0] = sum_bits(level_4[0], level_4[1], level_4[2]);
    assign reduced[term][1] = carry_bits(level_4[0], level_4[1], level_4[2]);
  end

  // Four rows of each part to two
  logic [WIDTH-1:0] real_level [2];
  logic [WIDTH-1:0] imag_level [2];
  logic [WIDTH-1:0] real_rows [2];
  logic [WIDTH-1:0] imag_rows [2];

  assign real_level[0] = sum_bits(reduced[0][0], reduced[0][1], reduced[2][0]);
  assign real_level[1] = carry_bits(reduced[0][0], reduced[0][1], reduced[2][0]);
  assign real_rows[0] = sum_bits(real_level[0], real_level[1], reduced[2][1]);
  assign real_rows[1] = carry_bits(real_level[0], real_level[1], reduced[2][1]);

  assign imag_level[0] = sum_bits(reduced[0][0], reduced[0][1], reduced[1][0]);
  assign imag_level[1] = carry_bits(reduced[0][0], reduced[0][1], reduced[1][0]);
  assign imag_rows[0] = sum_bits(imag_level[0], imag_level[1], reduced[1][1]);
  assign imag_rows[1] = carry_bits(imag_level[0], imag_level[1], reduced[1][1]);

  // CARRY-SAVE REGISTER
  logic [WIDTH-1:0] real_saved [2];
  logic [WIDTH-1:0] imag_saved [2];

  always_ff @(posedge clk) begin
    real_saved <= real_rows;
    imag_saved <= imag_rows;
  end

  // FINAL ADDERS
  always_ff @(posedge clk) begin
    product_real <= real_saved[0] + real_saved[1];
    product_imag <= imag_saved[0] + imag_saved[1];
  end

endmodule
