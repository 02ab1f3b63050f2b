// Radix-4 Booth digits of one 10-bit symbol field.
module partition_booth_encoder (
  input  logic [9:0]  value,
  output logic [14:0] digits                // {negative[4:0], two[4:0], one[4:0]}
);

  logic [10:0] padded;

  assign padded = {value, 1'b0};

  for (genvar digit = 0; digit < 5; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = padded[2*digit+2];
    assign middle = padded[2*digit+1];
    assign low = padded[2*digit];

    assign digits[digit] = middle ^ low;
    assign digits[5+digit] = (high & ~middle & ~low) | (~high & middle & low);
    assign digits[10+digit] = high;
  end

endmodule
