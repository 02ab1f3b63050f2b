// Takes one rounded accumulator field into its format, with a range check or a saturation.
module engine_rounding (
  input  logic signed [43:0] value,
  input  logic [1:0]         rounding,
  output logic [20:0]        field,
  output logic               overflow,
  output logic [15:0]        coefficient
);

  // The accumulator already holds the rounding constant, so the dropped bits are cut off.
  // rounding 0: 17 dropped bits, 1: 16, 2: 14, all into a 21-bit field;
  // rounding 3: 20 dropped bits, saturated to 16 bits

  // FIELD
  always_comb begin
    case (rounding)
      2'd0: begin
        field = value[37:17];
        overflow = !(&value[43:37] || !(|value[43:37]));
      end
      2'd1: begin
        field = value[36:16];
        overflow = !(&value[43:36] || !(|value[43:36]));
      end
      default: begin
        field = value[34:14];
        overflow = !(&value[43:34] || !(|value[43:34]));
      end
    endcase
  end

  // COEFFICIENT
  logic fits;

  assign fits = &value[43:35] || !(|value[43:35]);

  always_comb begin
    if (fits) begin
      coefficient = value[35:20];
    end else if (value[43]) begin
      coefficient = 16'h8000;
    end else begin
      coefficient = 16'h7fff;
    end
  end

endmodule
