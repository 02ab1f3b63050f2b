// Restoring divider giving one quotient bit a cycle for the reciprocal of a 2x2 determinant.
module engine_divider (
  input  logic        clk,
  input  logic        load,
  input  logic [20:0] numerator,
  input  logic [41:0] divisor,
  output logic [19:0] quotient
);

  // The quotient is floor(numerator * 2^33 / divisor), 20 bits after 20 cycles. It is below
  // 2^20 whenever the divisor passed the determinant floor, so the remainder starts below it.
  logic [42:0] remainder;
  logic [43:0] doubled;
  logic [43:0] difference;
  logic        bit_set;

  assign doubled = {remainder, 1'b0};
  assign difference = doubled - {2'b00, divisor};
  assign bit_set = !difference[43];

  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= {9'd0, numerator, 13'd0};
    end else if (bit_set) begin
      remainder <= difference[42:0];
    end else begin
      remainder <= doubled[42:0];
    end
    quotient <= {quotient[18:0], bit_set};
  end

endmodule
