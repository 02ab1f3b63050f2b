// Coefficient write holding register and the address mux of the four macros.
module partition_write_buffer (
  input  logic             clk,
  input  logic             clk_hold,        // gated, loads with each incoming write
  input  logic             reset,
  input  logic             write_valid,
  input  logic [9:0]       write_address,   // {page, set, beam, column}
  input  logic [63:0]      write_data,
  input  logic             read_enable,
  input  logic             read_parity,
  input  logic [7:0]       read_word,       // {page, set, beam[2:1]}
  output logic [3:0]       macro_enable,    // index {beam parity, column}
  output logic [3:0]       macro_write,
  output logic [3:0][7:0]  macro_address,
  output logic [63:0]      macro_write_data
);

  logic        hold_valid;
  logic [9:0]  hold_address;
  logic [63:0] hold_data;

  logic        pending_valid;
  logic [9:0]  pending_address;
  logic        pending_blocked;
  logic [3:0]  macro_read;

  // PENDING WRITE
  assign pending_valid = hold_valid | write_valid;
  assign pending_address = hold_valid ? hold_address : write_address;
  assign macro_write_data = hold_valid ? hold_data : write_data;

  // A write meets a read only on the macro pair of the beat's parity. The next beat reads the
  // other pair, so a held write always goes out in the following cycle.
  assign pending_blocked = pending_valid & read_enable & (pending_address[1] == read_parity);

  // HOLDING REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= pending_blocked;
    end
  end

  always_ff @(posedge clk_hold) begin
    hold_address <= write_address;
    hold_data <= write_data;
  end

  // MACRO CONTROL
  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    localparam logic [1:0] SELECT = 2'(macro);
    assign macro_read[macro] = read_enable & (read_parity == SELECT[1]);
    assign macro_write[macro] = pending_valid & ~pending_blocked & (pending_address[1:0] == SELECT);
    assign macro_enable[macro] = macro_read[macro] | macro_write[macro];
    assign macro_address[macro] = macro_read[macro] ? read_word : pending_address[9:2];
  end

endmodule
