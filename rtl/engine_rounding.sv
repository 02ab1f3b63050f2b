// Takes one rounded accumulator field into its format, with a range check or a saturation.
module engine_rounding (
  input  logic signed [43:14] value,      // accumulator above the lowest dropped bits
  input  logic [1:0]         rounding,
  output logic [20:0]        field,
  output logic               overflow,
  output logic [15:0]        coefficient
);

  // The accumulator already holds the rounding constant, so the dropped bits are cut off.
  // rounding 0: 17 dropped bits, 1: 16, 2: 14, all into a 21-bit field;
  // rounding 3: 20 dropped bits, saturated to 16 bits

  // FIELD
  logic [20:0] field_17;
  logic [20:0] field_16;
  logic [20:0] field_14;
  logic        fits_17;
  logic        fits_16;
  logic        fits_14;

  assign field_17 = value[37:17];
  assign field_16 = value[36:16];
  assign field_14 = value[34:14];
  assign fits_17 = &value[43:37] || !(|value[43:37]);
  assign fits_16 = &value[43:36] || !(|value[43:36]);
  assign fits_14 = &value[43:34] || !(|value[43:34]);

  always_comb begin
    case (rounding)
      2'd0: begin
        field = field_17;
        overflow = !fits_17;
      end
      2'd1: begin
        field = field_16;
        overflow = !fits_16;
      end
      default: begin
        field = field_14;
        overflow = !fits_14;
      end
    endcase
  end

  // COEFFICIENT
  logic        fits_20;
  logic        negative;
  logic [15:0] coefficient_20;

  assign fits_20 = &value[43:35] || !(|value[43:35]);
  assign negative = value[43];
  assign coefficient_20 = value[35:20];

  always_comb begin
    if (fits_20) begin
      coefficient = coefficient_20;
    end else if (negative) begin
      coefficient = 16'h8000;
    end else begin
      coefficient = 16'h7fff;
    end
  end

endmodule
