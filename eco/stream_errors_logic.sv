// Stream error counter and its read path, as the register ECO adds them to the routed top.
module stream_errors_logic (
  input  logic        clk,
  input  logic        pin_reset_qn,     // pin reset register, inverted: high in reset
  input  logic        rst_n,            // raw pin, as reg_rdata's reset takes it
  input  logic        stream_error_qn,
  input  logic        idle_qn,          // IDLE bit of the port's one-hot state
  input  logic        execute_qn,       // EXECUTE bit of the port's one-hot state
  input  logic        window_qn,        // WINDOW bit of the port's one-hot state
  input  logic        pilot_qn,         // PILOT bit of the port's one-hot state
  input  logic        pilot_done,
  input  logic        write_qn,
  input  logic        is_channel_qn,
  input  logic        busy_qn,
  input  logic [9:0]  address_qn,
  input  logic [15:0] rdata_next,       // present D inputs of reg_rdata[15:0]
  output logic [15:0] rdata_next_eco
);

  // Inputs ending in _qn come from the QN pins of the registers they name
  logic reset_n;
  logic stream_error;
  logic write;
  logic is_stream_errors;
  logic clear;
  logic acknowledge;
  logic read_early;
  logic read;

  assign reset_n      = !pin_reset_qn;
  assign stream_error = !stream_error_qn;
  assign write        = !write_qn;
  assign clear        = !execute_qn & write & is_stream_errors;

  // DECODE

  // Registered in IDLE, as the port decodes its other registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      is_stream_errors <= 1'b0;
    end else if (!idle_qn) begin
      is_stream_errors <= (~address_qn == 10'h00b);
    end
  end

  // COUNTER

  logic [15:0] stream_errors;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stream_errors <= 16'd0;
    end else if (clear) begin
      stream_errors <= {15'd0, stream_error};
    end else if (stream_error & (stream_errors != 16'hffff)) begin
      stream_errors <= stream_errors + 16'd1;
    end
  end

  // READ PATH

  // The port acknowledges a read of this address in EXECUTE, unless a channel
  // request sends it to WINDOW, or in PILOT once the tracker is done, as it
  // does for any read, and reg_rdata then loads the count with the reset's
  // priority. Synthesis decodes each state from its own bit alone, and the
  // WINDOW bit selects the channel data over every other read, so the count
  // takes the same terms for the sign-off's comparison, which also starts from
  // states with more than one bit set.
  assign acknowledge = (!execute_qn & (is_channel_qn | !busy_qn)) | (!pilot_qn & pilot_done);
  assign read_early  = reset_n & window_qn & acknowledge & !write & is_stream_errors;

  // The raw reset pin and the released read data arrive late (rst_n takes
  // 444.4 ps of the period outside the block), so they enter the last two
  // gates before the D pin, in the fastest threshold.
  AND2x2_ASAP7_75t_SL u_read (
    .A (read_early),
    .B (rst_n),
    .Y (read)
  );

  for (genvar index = 0; index < 16; index++) begin : g_rdata
    AO21x2_ASAP7_75t_SL u_rdata (
      .A1 (read),
      .A2 (stream_errors[index]),
      .B  (rdata_next[index]),
      .Y  (rdata_next_eco[index])
    );
  end

endmodule
