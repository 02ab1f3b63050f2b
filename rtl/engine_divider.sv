// Non-restoring divider giving one quotient bit a cycle for the reciprocal of a 2x2 determinant.
module engine_divider (
  input  logic        clk,
  input  logic        load,
  input  logic [20:0] numerator,
  input  logic [41:0] divisor,
  output logic [19:0] quotient
);

  // The quotient is floor(numerator * 2^33 / divisor), 20 bits after 20 cycles. It is below
  // 2^20 whenever the divisor passed the determinant floor, so the remainder starts below it.
  // Each step adds the divisor after a negative remainder and subtracts it otherwise, which
  // gives the restoring quotient bits without a multiplexer after the adder.
  logic signed [43:0] remainder;
  logic signed [43:0] doubled;
  logic signed [43:0] step_divisor;
  logic signed [43:0] next_remainder;

  assign doubled = remainder <<< 1;
  assign step_divisor = remainder[43] ? 44'(divisor) : -44'(divisor);
  assign next_remainder = doubled + step_divisor;

  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= 44'({numerator, 13'd0});
    end else begin
      remainder <= next_remainder;
    end
    quotient <= {quotient[18:0], !next_remainder[43]};
  end

endmodule
