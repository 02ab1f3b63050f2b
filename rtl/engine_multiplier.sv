// Complex multiplier of three radix-8 Booth multipliers, exact four cycles after its operands.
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
  // real = k1 - k3, imaginary = k1 + k2. Each real product takes the 21-bit factor as seven
  // radix-8 Booth digits and the 22-bit sum as multiplicand, with its triple formed beside the
  // sum. All rows are summed modulo 2^43, which is exact because both parts and their negations
  // fit 43 bits. A negated product flips every digit.
  localparam int WIDTH = 43;
  localparam int DIGITS = 7;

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
  // Digit i of a 21-bit factor from bits 3i+2 down to 3i-1, as {negative, four, three, two, one}.
  // A negative digit takes the complement of its three low bits, which gives its magnitude.
  function automatic logic [5*DIGITS-1:0] booth_digits(input logic [20:0] factor, input logic flip);
    logic [21:0] padded;
    logic [5*DIGITS-1:0] result;
    logic high;
    logic [2:0] low;
    padded = {factor, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      high = padded[3 * digit + 3];
      low = padded[3 * digit +: 3] ^ {3{high}};
      result[digit] = !low[2] && (low[1] ^ low[0]);
      result[DIGITS + digit] = (!low[2] && low[1] && low[0]) || (low[2] && !low[1] && !low[0]);
      result[2 * DIGITS + digit] = low[2] && (low[1] ^ low[0]);
      result[3 * DIGITS + digit] = low[2] && low[1] && low[0];
      result[4 * DIGITS + digit] = high ^ flip;
    end
    return result;
  endfunction

  function automatic logic [23:0] triple(input logic [21:0] value);
    return 24'($signed(value)) + (24'($signed(value)) <<< 1);
  endfunction

  logic signed [21:0]  sum_x;
  logic signed [21:0]  difference_y;
  logic signed [21:0]  sum_y;
  logic [23:0]         triple_x;
  logic [23:0]         triple_difference_y;
  logic [23:0]         triple_y;
  logic [5*DIGITS-1:0] digits_1;
  logic [5*DIGITS-1:0] digits_2;
  logic [5*DIGITS-1:0] digits_3;
  logic [21:0]         next_sum_x;
  logic [21:0]         next_difference_y;
  logic [21:0]         next_sum_y;

  assign next_sum_x = 22'(operand_x_real) + 22'(operand_x_imag);
  assign next_difference_y = 22'(operand_y_imag) - 22'(operand_y_real);
  assign next_sum_y = 22'(operand_y_real) + 22'(operand_y_imag);

  // k3 enters negated
  always_ff @(posedge clk) begin
    sum_x <= next_sum_x;
    difference_y <= next_difference_y;
    sum_y <= next_sum_y;
    triple_x <= triple(next_sum_x);
    triple_difference_y <= triple(next_difference_y);
    triple_y <= triple(next_sum_y);
    digits_1 <= booth_digits(operand_y_real, negate);
    digits_2 <= booth_digits(operand_x_real, negate);
    digits_3 <= booth_digits(operand_x_imag, !negate);
  end

  // PARTIAL PRODUCTS
  // Row i is the 24-bit two's complement of +-{0, 1, 2, 3, 4} times the multiplicand, at bit 3i.
  // A negative row is only complemented, and its +1 goes into the last row. The sign bit of each
  // row is inverted and the constant -2^(23+3i) joins the last row, so no row is sign-extended.
  function automatic logic [WIDTH-1:0] booth_row(input logic [21:0] multiplicand, input logic [23:0] tripled,
                                                  input logic [4:0] select, input int digit);
    logic [23:0] single;
    logic [23:0] magnitude;
    logic [23:0] signed_row;
    single = 24'($signed(multiplicand));
    magnitude = ({24{select[0]}} & single)
              | ({24{select[1]}} & (single << 1))
              | ({24{select[2]}} & tripled)
              | ({24{select[3]}} & (single << 2));
    signed_row = select[4] ? ~magnitude : magnitude;
    return WIDTH'({~signed_row[23], signed_row[22:0]}) << (3 * digit);
  endfunction

  function automatic logic [WIDTH-1:0] last_row(input logic [DIGITS-1:0] negative);
    logic [WIDTH-1:0] row;
    row = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      row = row - (WIDTH'(1) << (23 + 3 * digit));
    end
    for (int digit = 0; digit < DIGITS; digit++) begin
      row[3 * digit] = negative[digit];
    end
    return row;
  endfunction

  function automatic logic [4:0] digit_select(input logic [5*DIGITS-1:0] digits, input int digit);
    return {digits[4 * DIGITS + digit], digits[3 * DIGITS + digit], digits[2 * DIGITS + digit],
            digits[DIGITS + digit], digits[digit]};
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
      rows[0][digit] = booth_row(sum_x, triple_x, digit_select(digits_1, digit), digit);
      rows[1][digit] = booth_row(difference_y, triple_difference_y, digit_select(digits_2, digit), digit);
      rows[2][digit] = booth_row(sum_y, triple_y, digit_select(digits_3, digit), digit);
    end
    rows[0][DIGITS] = last_row(digits_1[4 * DIGITS +: DIGITS]);
    rows[1][DIGITS] = last_row(digits_2[4 * DIGITS +: DIGITS]);
    rows[2][DIGITS] = last_row(digits_3[4 * DIGITS +: DIGITS]);
  end

  // REDUCTION
  // Eight rows of each product to two in four carry-save levels: k1, k2 and -k3.
  logic [WIDTH-1:0] reduced [3][2];

  for (genvar term = 0; term < 3; term++) begin : g_term
    logic [WIDTH-1:0] level_1 [6];
    logic [WIDTH-1:0] level_2 [4];
    logic [WIDTH-1:0] level_3 [3];

    for (genvar group = 0; group < 2; group++) begin : g_level_1
      assign level_1[2 * group] = sum_bits(rows[term][3 * group], rows[term][3 * group + 1],
                                           rows[term][3 * group + 2]);
      assign level_1[2 * group + 1] = carry_bits(rows[term][3 * group], rows[term][3 * group + 1],
                                                 rows[term][3 * group + 2]);
    end

    assign level_1[4] = rows[term][6];
    assign level_1[5] = rows[term][7];

    for (genvar group = 0; group < 2; group++) begin : g_level_2
      assign level_2[2 * group] = sum_bits(level_1[3 * group], level_1[3 * group + 1],
                                           level_1[3 * group + 2]);
      assign level_2[2 * group + 1] = carry_bits(level_1[3 * group], level_1[3 * group + 1],
                                                 level_1[3 * group + 2]);
    end

    assign level_3[0] = sum_bits(level_2[0], level_2[1], level_2[2]);
    assign level_3[1] = carry_bits(level_2[0], level_2[1], level_2[2]);
    assign level_3[2] = level_2[3];

    assign reduced[term][0] = sum_bits(level_3[0], level_3[1], level_3[2]);
    assign reduced[term][1] = carry_bits(level_3[0], level_3[1], level_3[2]);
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
    real_saved[0] <= real_rows[0];
    real_saved[1] <= real_rows[1];
    imag_saved[0] <= imag_rows[0];
    imag_saved[1] <= imag_rows[1];
  end

  // FINAL ADDERS
  always_ff @(posedge clk) begin
    product_real <= real_saved[0] + real_saved[1];
    product_imag <= imag_saved[0] + imag_saved[1];
  end

endmodule
