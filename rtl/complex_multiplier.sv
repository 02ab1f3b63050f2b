// Exact complex product of a coefficient and a symbol over two register stages.
module complex_multiplier (
  input  logic        clk_partial,          // gated, carry-save stage
  input  logic        clk_product,          // gated, product stage
  input  logic [31:0] coefficient,          // {Q, I}, 16 bits each
  input  logic [29:0] symbol_digits,        // {Q, I}, Booth digits of each field
  output logic [53:0] product               // {Q, I}, 27 bits each
);

  localparam int WIDTH = 27;
  localparam int DIGITS = 5;

  logic [15:0] coefficient_real;
  logic [15:0] coefficient_imaginary;

  logic [DIGITS-1:0] real_negative;
  logic [DIGITS-1:0] real_one;
  logic [DIGITS-1:0] real_two;
  logic [DIGITS-1:0] imaginary_negative;
  logic [DIGITS-1:0] imaginary_one;
  logic [DIGITS-1:0] imaginary_two;

  logic [11:0][WIDTH-1:0] real_rows;
  logic [11:0][WIDTH-1:0] imaginary_rows;

  logic [2:0][WIDTH-1:0] real_rows_q;
  logic [2:0][WIDTH-1:0] imaginary_rows_q;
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

  // BOOTH DIGITS OF THE SYMBOL
  assign real_one = symbol_digits[4:0];
  assign real_two = symbol_digits[9:5];
  assign real_negative = symbol_digits[14:10];
  assign imaginary_one = symbol_digits[19:15];
  assign imaginary_two = symbol_digits[24:20];
  assign imaginary_negative = symbol_digits[29:25];

  // PARTIAL PRODUCTS
  // The term Q x Q is subtracted by flipping the sign of each of its digits.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    assign real_rows[digit] = booth_row(coefficient_real, real_one[digit], real_two[digit], real_negative[digit]) << (2 * digit);
    assign real_rows[DIGITS+digit] = booth_row(coefficient_imaginary, imaginary_one[digit], imaginary_two[digit], ~imaginary_negative[digit]) << (2 * digit);
    assign imaginary_rows[digit] = booth_row(coefficient_real, imaginary_one[digit], imaginary_two[digit], imaginary_negative[digit]) << (2 * digit);
    assign imaginary_rows[DIGITS+digit] = booth_row(coefficient_imaginary, real_one[digit], real_two[digit], real_negative[digit]) << (2 * digit);
  end

  assign real_rows[2*DIGITS] = correction_row(real_negative);
  assign real_rows[2*DIGITS+1] = correction_row(~imaginary_negative);
  assign imaginary_rows[2*DIGITS] = correction_row(imaginary_negative);
  assign imaginary_rows[2*DIGITS+1] = correction_row(real_negative);

  // REDUCTION
  // Twelve rows to three in four carry-save levels, real part in slot 0 and imaginary in slot 1.
  // The fifth level sits after the register, where the final adder leaves time for it.
  for (genvar part = 0; part < 2; part++) begin : g_tree
    logic [11:0][WIDTH-1:0] rows;
    logic [7:0][WIDTH-1:0] level1;
    logic [5:0][WIDTH-1:0] level2;
    logic [3:0][WIDTH-1:0] level3;
    logic [2:0][WIDTH-1:0] level4;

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
  end

  // CARRY-SAVE REGISTER
  always_ff @(posedge clk_partial) begin
    real_rows_q <= g_tree[0].level4;
    imaginary_rows_q <= g_tree[1].level4;
  end

  // PRODUCT REGISTER
  always_ff @(posedge clk_product) begin
    real_product_q <= add_bits(real_rows_q[0], real_rows_q[1], real_rows_q[2]) + carry_bits(real_rows_q[0], real_rows_q[1], real_rows_q[2]);
    imaginary_product_q <= add_bits(imaginary_rows_q[0], imaginary_rows_q[1], imaginary_rows_q[2]) + carry_bits(imaginary_rows_q[0], imaginary_rows_q[1], imaginary_rows_q[2]);
  end

  assign product = {imaginary_product_q, real_product_q};

endmodule
