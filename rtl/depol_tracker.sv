// Depolarization tracker holding a smoothed 2x2 polarization matrix per beam.
module depol_tracker (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         pilot_valid,     // taken only with pilot_ready
  input  logic [2:0]   pilot_beam,
  output logic         pilot_ready,
  output logic         pilot_done,      // one cycle before the last element write
  input  logic [2:0]   shift,
  input  logic [127:0] report,          // {R11, R10, R01, R00}, each {Q, I}

  input  logic         read_request,    // a DEPOL read needs read_data next
  input  logic [7:0]   read_hot,        // one-hot of the beam
  input  logic [3:0]   read_position,   // one-hot of the element, registered with read_hot
  output logic [31:0]  read_data,       // one cycle after read_request
  output logic [7:0]   beam_valid,

  input  logic         depol_request,
  input  logic [2:0]   depol_beam,
  input  logic [31:0]  depol_select,    // one-hot of depol_beam, one copy per element position
  output logic         depol_grant,
  output logic [127:0] depol_data
);

  // Each field has 16 bits of the report format plus 7 fraction bits
  localparam int FIELD = 23;
  localparam int ELEMENT = 2 * FIELD;

  // Only the top end can saturate, because the lowest state value rounds to
  // exactly -2.0.
  function automatic logic [15:0] round_field(input logic [FIELD-1:0] field);
    logic [FIELD:0] sum;
    sum = {field[FIELD-1], field} + (FIELD+1)'(64);
    if (sum[FIELD:FIELD-1] == 2'b01) begin
      return 16'h7fff;
    end
    return sum[FIELD-1:7];
  endfunction

  function automatic logic [31:0] readback(input logic [ELEMENT-1:0] element,
                                           input logic valid,
                                           input logic [1:0] position);
    if (!valid) begin
      // identity until the first report
      if ((position == 2'd0) || (position == 2'd3)) begin
        return 32'h0000_4000;
      end
      return 32'h0000_0000;
    end
    return {round_field(element[ELEMENT-1:FIELD]), round_field(element[FIELD-1:0])};
  endfunction

  // CONTROL

  logic        reading;                 // stage 1 active
  logic        subtracting;             // stage 2 active
  logic        writing;                 // stage 3 active
  logic        busy;
  logic [1:0]  count;                   // element read in stage 1
  logic [3:0]  count_hot;               // one-hot of count
  logic [31:0] update_select;           // one-hot of the state read in stage 1
  logic [1:0]  difference_element;      // element in stage 2
  logic [1:0]  write_element;
  logic [2:0]  update_beam;
  logic [2:0]  update_shift;
  logic        first_report;

  // The register port acknowledges a report one cycle before its last element
  // lands. No request can see the difference, because the port reads nothing
  // for the next request until two cycles after reg_ack rises, and busy keeps
  // the engine's copy of the beam waiting until the write.
  assign busy        = reading | subtracting | writing;
  assign pilot_ready = !busy & !(depol_request & (depol_beam == pilot_beam));
  assign pilot_done  = subtracting & (difference_element == 2'd3);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading       <= 1'b0;
      count         <= 2'd0;
      count_hot     <= 4'b0001;
      update_select <= 32'd1;
    end else if (pilot_valid) begin
      reading       <= 1'b1;
      count         <= 2'd0;
      count_hot     <= 4'b0001;
      update_select <= 32'd1 << {pilot_beam, 2'd0};
    end else if (reading) begin
      reading       <= (count != 2'd3);
      count         <= count + 2'd1;
      count_hot     <= {count_hot[2:0], count_hot[3]};
      update_select <= update_select << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      subtracting <= 1'b0;
      writing     <= 1'b0;
    end else begin
      subtracting <= reading;
      writing     <= subtracting;
    end
  end

  // The first report of a beam loads it, as an update with s = 0 from zero
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_beam  <= 3'd0;
      update_shift <= 3'd0;
      first_report <= 1'b0;
    end else if (pilot_valid) begin
      update_beam  <= pilot_beam;
      update_shift <= beam_valid[pilot_beam] ? shift : 3'd0;
      first_report <= !beam_valid[pilot_beam];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beam_valid <= 8'd0;
    end else if (writing & (write_element == 2'd3)) begin
      beam_valid[update_beam] <= 1'b1;
    end
  end

  // STATE

  logic [ELEMENT-1:0] state [32];
  logic [ELEMENT-1:0] write_value;
  logic [4:0]         write_index;

  assign write_index = {update_beam, write_element};

  for (genvar index = 0; index < 32; index++) begin : g_state
    logic state_clk;

    clock_gate u_state_gate (
      .clk       (clk),
      .enable    ((writing & (write_index == 5'(index))) | !reset_n),
      .scan_en   (scan_en),
      .gated_clk (state_clk)
    );

    logic [ELEMENT-1:0] element;

    always_ff @(posedge state_clk) begin
      element <= write_value;
    end

    assign state[index] = element;
  end

  // ELEMENT READ

  // One AND-OR on a one-hot select serves the update's reads and the register
  // reads. The update's select is taken while it reads, and the register
  // address's otherwise. The two never need it in the same cycle, because the
  // register port waits in its PILOT state while a report is read.
  logic [31:0]        element_select;
  logic [ELEMENT-1:0] selected;

  for (genvar index = 0; index < 32; index++) begin : g_select
    assign element_select[index] = reading ? update_select[index]
                                           : (read_hot[index / 4] & read_position[index % 4]);
  end

  always_comb begin
    selected = '0;
    for (int index = 0; index < 32; index++) begin
      selected = selected | ({ELEMENT{element_select[index]}} & state[index]);
    end
  end

  // REGISTER READ

  logic [1:0] read_element;
  logic       read_clk;

  assign read_element = {read_position[3] | read_position[2], read_position[3] | read_position[1]};

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_request | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!reset_n) begin
      read_data <= 32'd0;
    end else begin
      read_data <= readback(selected, |(read_hot & beam_valid), read_element);
    end
  end

  // UPDATE PIPELINE

  // Stage 1 reads the element and the report, stage 2 subtracts and stage 3
  // writes the smoothed value back.
  logic [31:0] report_element;

  // One-hot AND-OR, because count fans out to the 32 bits of each position
  always_comb begin
    report_element = '0;
    for (int position = 0; position < 4; position++) begin
      report_element = report_element | ({32{count_hot[position]}} & report[32*position +: 32]);
    end
  end

  logic reading_clk;

  clock_gate u_reading_gate (
    .clk       (clk),
    .enable    (reading | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (reading_clk)
  );

  logic [ELEMENT-1:0] stage_selected;   // zero for a first report
  logic [31:0]        stage_report;

  always_ff @(posedge reading_clk) begin
    if (!reset_n) begin
      stage_selected     <= '0;
      stage_report       <= 32'd0;
      difference_element <= 2'd0;
    end else begin
      stage_selected     <= first_report ? '0 : selected;
      stage_report       <= report_element;
      difference_element <= count;
    end
  end

  logic [FIELD:0] difference_i;
  logic [FIELD:0] difference_q;

  assign difference_i = {stage_report[15], stage_report[15:0], 7'd0} - {stage_selected[FIELD-1], stage_selected[FIELD-1:0]};
  assign difference_q = {stage_report[31], stage_report[31:16], 7'd0} - {stage_selected[ELEMENT-1], stage_selected[ELEMENT-1:FIELD]};

  logic subtracting_clk;

  clock_gate u_subtracting_gate (
    .clk       (clk),
    .enable    (subtracting | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (subtracting_clk)
  );

  logic [ELEMENT-1:0] stage_base;
  logic [FIELD:0]     stage_difference_i;
  logic [FIELD:0]     stage_difference_q;

  always_ff @(posedge subtracting_clk) begin
    if (!reset_n) begin
      stage_base         <= '0;
      stage_difference_i <= '0;
      stage_difference_q <= '0;
      write_element      <= 2'd0;
    end else begin
      stage_base         <= stage_selected;
      stage_difference_i <= difference_i;
      stage_difference_q <= difference_q;
      write_element      <= difference_element;
    end
  end

  // D + (R - D) >>> s lies between D and R, so it fits the field
  logic [FIELD:0] step_i;
  logic [FIELD:0] step_q;
  logic [FIELD:0] sum_i;
  logic [FIELD:0] sum_q;

  assign step_i = $signed(stage_difference_i) >>> update_shift;
  assign step_q = $signed(stage_difference_q) >>> update_shift;
  assign sum_i  = {stage_base[FIELD-1], stage_base[FIELD-1:0]} + step_i;
  assign sum_q  = {stage_base[ELEMENT-1], stage_base[ELEMENT-1:FIELD]} + step_q;

  // The state inputs share one bus, so reset is applied to it once
  assign write_value = reset_n ? {sum_q[FIELD-1:0], sum_i[FIELD-1:0]} : '0;

  // ENGINE COPY

  // The copy has a beam multiplexer of its own, so it is granted in any cycle
  // in which the requested beam is not being updated. The request stays up
  // one cycle after the grant, so no second grant. Each element position
  // takes its own registered one-hot copy of the beam from the engine.
  logic         grant_now;
  logic [127:0] beam_rounded;

  for (genvar position = 0; position < 4; position++) begin : g_position
    logic [7:0]         select_hot;
    logic [ELEMENT-1:0] merged;

    assign select_hot = depol_select[8*position +: 8];

    always_comb begin
      merged = '0;
      for (int beam = 0; beam < 8; beam++) begin
        merged = merged | ({ELEMENT{select_hot[beam]}} & state[4*beam+position]);
      end
    end

    assign beam_rounded[32*position +: 32] = readback(merged, |(select_hot & beam_valid), 2'(position));
  end

  assign grant_now = depol_request
                   & !depol_grant
                   & !(busy & (update_beam == depol_beam));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      depol_grant <= 1'b0;
    end else begin
      depol_grant <= grant_now;
    end
  end

  logic copy_clk;

  clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (grant_now | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!reset_n) begin
      depol_data <= 128'd0;
    end else begin
      depol_data <= beam_rounded;
    end
  end

endmodule
