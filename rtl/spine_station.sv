// Spine station of one partition row: reset, beat and write broadcast, and result gather.
module spine_station #(
  parameter int ROW = 0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_in_n,       // from the station to the south
  output logic        row_rst_n,

  input  logic        in_beat_valid,
  input  logic [2:0]  in_beat_beam,
  input  logic [4:0]  in_beat_set,
  input  logic        in_beat_page,
  input  logic        in_beat_set_valid,
  input  logic [39:0] in_beat_data,
  output logic        beat_valid,
  output logic [2:0]  beat_beam,
  output logic [4:0]  beat_set,
  output logic        beat_page,
  output logic        beat_set_valid,
  output logic [39:0] beat_data,

  input  logic [7:0]  in_write_valid,   // one per partition
  input  logic [9:0]  in_write_addr,
  input  logic [63:0] in_write_data,
  output logic [7:0]  write_valid,
  output logic [9:0]  write_addr,
  output logic [63:0] write_data,

  input  logic        west_valid,
  input  logic [47:0] west_data,
  input  logic        east_valid,
  input  logic [47:0] east_data,

  input  logic        in_gather_valid,  // from the station to the south
  input  logic [4:0]  in_gather_set,
  input  logic [2:0]  in_gather_beam,
  input  logic [47:0] in_gather_data,
  output logic        gather_valid,
  output logic [4:0]  gather_set,
  output logic [2:0]  gather_beam,
  output logic [47:0] gather_data
);

  localparam logic [2:0] WEST_BEAM = 3'(2 * ROW);
  localparam logic [2:0] EAST_BEAM = 3'(2 * ROW + 1);

  // RESET

  always_ff @(posedge clk) begin
    row_rst_n <= reset_in_n;
  end

  // BEAT BROADCAST

  logic beat_clk;

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (in_beat_valid | !row_rst_n),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (!row_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_beat_valid;
    end
  end

  always_ff @(posedge beat_clk) begin
    if (!row_rst_n) begin
      beat_beam      <= 3'd0;
      beat_set       <= 5'd0;
      beat_page      <= 1'b0;
      beat_set_valid <= 1'b0;
    end else begin
      beat_beam      <= in_beat_beam;
      beat_set       <= in_beat_set;
      beat_page      <= in_beat_page;
      beat_set_valid <= in_beat_set_valid;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_data <= in_beat_data;
  end

  // WRITE BROADCAST

  logic write_clk;

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    ((|in_write_valid) | !row_rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!row_rst_n) begin
      write_valid <= 8'd0;
    end else begin
      write_valid <= in_write_valid;
    end
  end

  always_ff @(posedge write_clk) begin
    if (!row_rst_n) begin
      write_addr <= 10'd0;
    end else begin
      write_addr <= in_write_addr;
    end
  end

  always_ff @(posedge write_clk) begin
    write_data <= in_write_data;
  end

  // GATHER

  // Set of the last beam 7 sent to this row. The row's results come exactly
  // 8 cycles after that beat, and the next beam 7 can replace it at the same
  // edge at which the results are captured, so it is copied there.
  logic [4:0] last_set;
  logic       results_arrive;

  assign results_arrive = west_valid | east_valid;

  always_ff @(posedge clk) begin
    if (!row_rst_n) begin
      last_set <= 5'd0;
    end else if (beat_valid & (beat_beam == 3'd7)) begin
      last_set <= beat_set;
    end
  end

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (results_arrive | !row_rst_n),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  logic [4:0]  hold_set;
  logic [47:0] hold_east;

  always_ff @(posedge hold_clk) begin
    hold_set  <= last_set;
    hold_east <= east_data;
  end

  // Slot timer: row r sends its west result 2r cycles after capture and its
  // east result one cycle later, behind the rows to the north.
  logic [2*ROW:0]   slot;
  logic [2*ROW+1:0] slot_shifted;

  assign slot_shifted = {slot, results_arrive};

  always_ff @(posedge clk) begin
    if (!row_rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot_shifted[2*ROW:0];
    end
  end

  logic        west_turn;
  logic        east_turn;
  logic [4:0]  west_set;
  logic [47:0] west_result;

  assign east_turn = slot[2*ROW];

  if (ROW == 0) begin : g_north
    // North row: the west result goes straight out at its capture edge
    assign west_turn   = results_arrive;
    assign west_set    = last_set;
    assign west_result = west_data;
  end else begin : g_south
    logic [47:0] hold_west;

    always_ff @(posedge hold_clk) begin
      hold_west <= west_data;
    end

    assign west_turn   = slot[2*ROW-1];
    assign west_set    = hold_set;
    assign west_result = hold_west;
  end

  logic        next_valid;
  logic [4:0]  next_set;
  logic [2:0]  next_beam;
  logic [47:0] next_data;

  always_comb begin
    if (west_turn) begin
      next_set  = west_set;
      next_beam = WEST_BEAM;
      next_data = west_result;
    end else if (east_turn) begin
      next_set  = hold_set;
      next_beam = EAST_BEAM;
      next_data = hold_east;
    end else begin
      next_set  = in_gather_set;
      next_beam = in_gather_beam;
      next_data = in_gather_data;
    end
  end

  assign next_valid = west_turn | east_turn | in_gather_valid;

  logic gather_clk;

  clock_gate u_gather_gate (
    .clk       (clk),
    .enable    (next_valid | !row_rst_n),
    .scan_en   (scan_en),
    .gated_clk (gather_clk)
  );

  always_ff @(posedge clk) begin
    if (!row_rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= next_valid;
    end
  end

  always_ff @(posedge gather_clk) begin
    if (!row_rst_n) begin
      gather_set  <= 5'd0;
      gather_beam <= 3'd0;
    end else begin
      gather_set  <= next_set;
      gather_beam <= next_beam;
    end
  end

  always_ff @(posedge gather_clk) begin
    gather_data <= next_data;
  end

endmodule
