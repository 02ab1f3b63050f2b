// Block row sums and the accumulators of the two output polarizations.
module partition_accumulator #(
  parameter int COMPLEX_MULTIPLIERS = 4
) (
  input  logic                                clk_row,          // gated, row sum stage
  input  logic                                clk_accumulator,  // gated, accumulator stage
  input  logic [COMPLEX_MULTIPLIERS-1:0][53:0] products,
  input  logic                                first,            // beat 0 at the accumulator
  output logic [47:0]                         rounded           // {V_Q, V_I, H_Q, H_I}
);

  localparam int ROW_WIDTH = 28;
  localparam int SUM_WIDTH = 31;

  // Fields in output order: H real, H imaginary, V real, V imaginary
  logic [3:0][ROW_WIDTH-1:0] row_sum;
  logic [3:0][ROW_WIDTH-1:0] row_sum_q;
  logic [3:0][SUM_WIDTH-1:0] accumulator_q;

  function automatic logic [ROW_WIDTH-1:0] extend_product(input logic [26:0] value);
    return {value[26], value};
  endfunction

  function automatic logic [SUM_WIDTH-1:0] extend_row(input logic [ROW_WIDTH-1:0] value);
    return {{(SUM_WIDTH-ROW_WIDTH){value[ROW_WIDTH-1]}}, value};
  endfunction

  // Round half up at 14 dropped bits, then clamp to 12 bits. Adding 2^13 before the shift is
  // the same as adding the highest dropped bit after it. The sum stays below 2^30 in magnitude,
  // so the increment cannot overflow.
  function automatic logic [11:0] round_saturate(input logic [SUM_WIDTH-1:13] value);
    logic [16:0] shifted;
    shifted = value[SUM_WIDTH-1:14] + 17'(value[13]);
    if (shifted[16:11] == '0 || shifted[16:11] == '1) begin
      return shifted[11:0];
    end else if (shifted[16]) begin
      return 12'h800;
    end else begin
      return 12'h7ff;
    end
  endfunction

  if (COMPLEX_MULTIPLIERS == 4) begin : g_four
    // Products 0 to 3 are P00 xH, P01 xV, P10 xH and P11 xV
    for (genvar part = 0; part < 2; part++) begin : g_part
      assign row_sum[part] = extend_product(products[0][27*part +: 27]) + extend_product(products[1][27*part +: 27]);
      assign row_sum[2+part] = extend_product(products[2][27*part +: 27]) + extend_product(products[3][27*part +: 27]);
    end
  end else begin : g_two
    // Multiplier 0 gives row H and multiplier 1 row V. The column-0 product waits in the
    // row register and meets the column-1 product at the accumulator.
    for (genvar part = 0; part < 2; part++) begin : g_part
      assign row_sum[part] = extend_product(products[0][27*part +: 27]);
      assign row_sum[2+part] = extend_product(products[1][27*part +: 27]);
    end
  end

  // ROW SUM REGISTER
  always_ff @(posedge clk_row) begin
    row_sum_q <= row_sum;
  end

  // ACCUMULATORS
  for (genvar field = 0; field < 4; field++) begin : g_field
    logic [SUM_WIDTH-1:0] base;
    logic [SUM_WIDTH-1:0] row_term;

    assign base = first ? '0 : accumulator_q[field];
    assign row_term = extend_row(row_sum_q[field]);

    if (COMPLEX_MULTIPLIERS == 4) begin : g_four
      always_ff @(posedge clk_accumulator) begin
        accumulator_q[field] <= base + row_term;
      end
    end else begin : g_two
      // Three terms go through one carry-save step, so that a single carry chain remains
      logic [SUM_WIDTH-1:0] late_term;
      logic [SUM_WIDTH-1:0] sum_bits;
      logic [SUM_WIDTH-1:0] majority;

      assign late_term = extend_row(extend_product(products[field/2][27*(field%2) +: 27]));
      assign sum_bits = base ^ row_term ^ late_term;
      assign majority = (base & row_term) | (base & late_term) | (row_term & late_term);

      always_ff @(posedge clk_accumulator) begin
        accumulator_q[field] <= sum_bits + (majority << 1);
      end
    end

    assign rounded[12*field +: 12] = round_saturate(accumulator_q[field][SUM_WIDTH-1:13]);
  end

endmodule
