// Exact complex product of a coefficient and a symbol over two register stages.
module complex_multiplier (
  input  logic        clk_partial,          // gated, carry-save stage
  input  logic        clk_product,          // gated, product stage
  input  logic [31:0] coefficient,          // {Q, I}, 16 bits each
  input  logic [19:0] symbol,               // {Q, I}, 10 bits each
  output logic [53:0] product               // {Q, I}, 27 bits each
);

  localparam int WIDTH = 27;
  localparam int DIGITS = 5;

  logic [15:0] coefficient_real;
  logic [15:0] coefficient_imaginary;
  logic [10:0] symbol_real_padded;
  logic [10:0] symbol_imaginary_padded;

  logic [DIGITS-1:0] real_negative;
  logic [DIGITS-1:0] real_one;
  logic [DIGITS-1:0] real_two;
  logic [DIGITS-1:0] imaginary_negative;
  logic [DIGITS-1:0] imaginary_one;
  logic [DIGITS-1:0] imaginary_two;

  logic [WIDTH-1:0] real_rows [12];
  logic [WIDTH-1:0] imaginary_rows [12];

  logic [WIDTH-1:0] real_sum_q;
  logic [WIDTH-1:0] real_carry_q;
  logic [WIDTH-1:0] imaginary_sum_q;
  logic [WIDTH-1:0] imaginary_carry_q;
  logic [WIDTH-1:0] real_product_q;
  logic [WIDTH-1:0] imaginary_product_q;

  // One radix-4 Booth row, a multiple of the coefficient in {-2, -1, 0, 1, 2}.
  // A negative row is the complement only. Its +1 goes into a correction row.
  function automatic logic [WIDTH-1:0] booth_row(input logic [15:0] multiplicand, input logic one, input logic two, input logic negative);
    logic [WIDTH-1:0] extended;
    logic [WIDTH-1:0] magnitude;
    extended = {{(WIDTH-16){multiplicand[15]}}, multiplicand};
    if (one) begin
      magnitude = extended;
    end else if (two) begin
      magnitude = {extended[WIDTH-2:0], 1'b0};
    end else begin
      magnitude = '0;
    end
    return negative ? ~magnitude : magnitude;
  endfunction

  // Carry-save step, exact because every result fits the width modulo 2^WIDTH
  function automatic logic [WIDTH-1:0] add_bits(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] carry_bits(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return majority << 1;
  endfunction

  function automatic logic [WIDTH-1:0] correction_row(input logic [DIGITS-1:0] negative);
    logic [WIDTH-1:0] row;
    row = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      row[2*digit] = negative[digit];
    end
    return row;
  endfunction

  // OPERANDS
  assign coefficient_real = coefficient[15:0];
  assign coefficient_imaginary = coefficient[31:16];
  assign symbol_real_padded = {symbol[9:0], 1'b0};
  assign symbol_imaginary_padded = {symbol[19:10], 1'b0};

  // BOOTH DIGITS OF THE SYMBOL
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    assign real_negative[digit] = symbol_real_padded[2*digit+2];
    assign real_one[digit] = symbol_real_padded[2*digit+1] ^ symbol_real_padded[2*digit];
    assign real_two[digit] = (symbol_real_padded[2*digit+2] & ~symbol_real_padded[2*digit+1] & ~symbol_real_padded[2*digit])
                           | (~symbol_real_padded[2*digit+2] & symbol_real_padded[2*digit+1] & symbol_real_padded[2*digit]);
    assign imaginary_negative[digit] = symbol_imaginary_padded[2*digit+2];
    assign imaginary_one[digit] = symbol_imaginary_padded[2*digit+1] ^ symbol_imaginary_padded[2*digit];
    assign imaginary_two[digit] = (symbol_imaginary_padded[2*digit+2] & ~symbol_imaginary_padded[2*digit+1] & ~symbol_imaginary_padded[2*digit])
                                | (~symbol_imaginary_padded[2*digit+2] & symbol_imaginary_padded[2*digit+1] & symbol_imaginary_padded[2*digit]);
  end

  // PARTIAL PRODUCTS
  // The term Q x Q is subtracted by flipping the sign of each of its digits.
  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      real_rows[digit] = booth_row(coefficient_real, real_one[digit], real_two[digit], real_negative[digit]) << (2 * digit);
      real_rows[DIGITS+digit] = booth_row(coefficient_imaginary, imaginary_one[digit], imaginary_two[digit], ~imaginary_negative[digit]) << (2 * digit);
      imaginary_rows[digit] = booth_row(coefficient_real, imaginary_one[digit], imaginary_two[digit], imaginary_negative[digit]) << (2 * digit);
      imaginary_rows[DIGITS+digit] = booth_row(coefficient_imaginary, real_one[digit], real_two[digit], real_negative[digit]) << (2 * digit);
    end
    real_rows[2*DIGITS] = correction_row(real_negative);
    real_rows[2*DIGITS+1] = correction_row(~imaginary_negative);
    imaginary_rows[2*DIGITS] = correction_row(imaginary_negative);
    imaginary_rows[2*DIGITS+1] = correction_row(real_negative);
  end

  // REDUCTION
  // Twelve rows to two in five carry-save levels, real part in slot 0 and imaginary in slot 1
  for (genvar part = 0; part < 2; part++) begin : g_tree
    logic [WIDTH-1:0] rows [12];
    logic [WIDTH-1:0] level1 [8];
    logic [WIDTH-1:0] level2 [6];
    logic [WIDTH-1:0] level3 [4];
    logic [WIDTH-1:0] level4 [3];
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;

    assign rows = (part == 0) ? real_rows : imaginary_rows;

    for (genvar group = 0; group < 4; group++) begin : g_level1
      assign level1[2*group] = add_bits(rows[3*group], rows[3*group+1], rows[3*group+2]);
      assign level1[2*group+1] = carry_bits(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end

    for (genvar group = 0; group < 2; group++) begin : g_level2
      assign level2[2*group] = add_bits(level1[3*group], level1[3*group+1], level1[3*group+2]);
      assign level2[2*group+1] = carry_bits(level1[3*group], level1[3*group+1], level1[3*group+2]);
    end

    assign level2[4] = level1[6];
    assign level2[5] = level1[7];

    for (genvar group = 0; group < 2; group++) begin : g_level3
      assign level3[2*group] = add_bits(level2[3*group], level2[3*group+1], level2[3*group+2]);
      assign level3[2*group+1] = carry_bits(level2[3*group], level2[3*group+1], level2[3*group+2]);
    end

    assign level4[0] = add_bits(level3[0], level3[1], level3[2]);
    assign level4[1] = carry_bits(level3[0], level3[1], level3[2]);
    assign level4[2] = level3[3];

    assign sum = add_bits(level4[0], level4[1], level4[2]);
    assign carry = carry_bits(level4[0], level4[1], level4[2]);
  end

  // CARRY-SAVE REGISTER
  always_ff @(posedge clk_partial) begin
    real_sum_q <= g_tree[0].sum;
    real_carry_q <= g_tree[0].carry;
    imaginary_sum_q <= g_tree[1].sum;
    imaginary_carry_q <= g_tree[1].carry;
  end

  // PRODUCT REGISTER
  always_ff @(posedge clk_product) begin
    real_product_q <= real_sum_q + real_carry_q;
    imaginary_product_q <= imaginary_sum_q + imaginary_carry_q;
  end

  assign product = {imaginary_product_q, real_product_q};

endmodule
