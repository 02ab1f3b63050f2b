// Depolarization tracker holding a smoothed 2x2 polarization matrix per beam.
module depol_tracker (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         pilot_valid,     // taken only with pilot_ready
  input  logic [2:0]   pilot_beam,
  output logic         pilot_ready,
  output logic         pilot_done,      // at the edge of the last element write
  input  logic [2:0]   shift,
  input  logic [127:0] report,          // {R11, R10, R01, R00}, each {Q, I}

  input  logic         read_request,    // a DEPOL read needs read_data next
  input  logic [4:0]   read_index,      // 4 * beam + element
  input  logic [7:0]   read_hot,        // one-hot of read_index[4:2], registered with it
  output logic [31:0]  read_data,       // one cycle after read_index
  output logic [7:0]   beam_valid,

  input  logic         depol_request,
  input  logic [2:0]   depol_beam,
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

  logic       reading;                  // stage 1 active
  logic       writing;                  // stage 2 active
  logic       busy;
  logic [1:0] count;                    // element read in stage 1
  logic [3:0] count_hot;                // one-hot of count
  logic [31:0] update_select;           // one-hot of the state read in stage 1
  logic [1:0] write_element;
  logic [2:0] update_beam;
  logic [7:0] update_hot;               // one-hot of update_beam
  logic [2:0] update_shift;
  logic       first_report;

  assign busy        = reading | writing;
  assign pilot_ready = !busy & !(depol_request & (depol_beam == pilot_beam));
  assign pilot_done  = writing & (write_element == 2'd3);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading   <= 1'b0;
      count     <= 2'd0;
      count_hot <= 4'b0001;
      update_select <= 32'd1;
    end else if (pilot_valid) begin
      reading   <= 1'b1;
      count     <= 2'd0;
      count_hot <= 4'b0001;
      update_select <= 32'd1 << {pilot_beam, 2'd0};
    end else if (reading) begin
      reading   <= (count != 2'd3);
      count     <= count + 2'd1;
      count_hot <= {count_hot[2:0], count_hot[3]};
      update_select <= update_select << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      writing <= 1'b0;
    end else begin
      writing <= reading;
    end
  end

  // The first report of a beam loads it, as an update with s = 0 from zero
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_beam  <= 3'd0;
      update_hot   <= 8'd1;
      update_shift <= 3'd0;
      first_report <= 1'b0;
    end else if (pilot_valid) begin
      update_beam  <= pilot_beam;
      update_hot   <= 8'd1 << pilot_beam;
      update_shift <= beam_valid[pilot_beam] ? shift : 3'd0;
      first_report <= !beam_valid[pilot_beam];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beam_valid <= 8'd0;
    end else if (pilot_done) begin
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

  // SHARED BEAM READ

  // One beam multiplexer serves the update, register reads and the engine
  // copy. The update and register reads never meet, because the register port
  // waits in its PILOT state while a report is applied. The copy takes the
  // multiplexer only in a cycle that neither of them needs.
  logic               grant_now;
  logic [7:0]         depol_hot;
  logic [7:0]         beam_hot;
  logic [ELEMENT-1:0] beam_state [4];
  logic [127:0]       beam_rounded;
  logic [ELEMENT-1:0] selected;

  // The select is one-hot, and the update's and the register read's are
  // registered as one-hot, so that no decoder stands between the register
  // address and the multiplexer (the top's worst path after placement).
  // One-hot AND-OR rather than a multiplexer tree, because it maps onto
  // complex gates with about half the cells.
  assign depol_hot = 8'd1 << depol_beam;

  always_comb begin
    if (grant_now) begin
      beam_hot = depol_hot;
    end else if (reading) begin
      beam_hot = update_hot;
    end else begin
      beam_hot = read_hot;
    end
  end

  for (genvar position = 0; position < 4; position++) begin : g_position
    logic [ELEMENT-1:0] merged;

    always_comb begin
      merged = '0;
      for (int beam = 0; beam < 8; beam++) begin
        merged = merged | ({ELEMENT{beam_hot[beam]}} & state[4*beam+position]);
      end
    end

    assign beam_state[position] = merged;
    assign beam_rounded[32*position +: 32] = readback(merged, |(beam_hot & beam_valid), 2'(position));
  end

  // The update reads its state element by a one-hot select of its own, kept
  // in a register, and not through the shared multiplexer, whose select waits
  // for the engine's grant (the top's worst placed path through the shared one).
  always_comb begin
    selected = '0;
    for (int index = 0; index < 32; index++) begin
      selected = selected | ({ELEMENT{update_select[index]}} & state[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_data <= 32'd0;
    end else begin
      read_data <= beam_rounded[{read_index[1:0], 5'd0} +: 32];
    end
  end

  // UPDATE PIPELINE

  logic [31:0]        report_element;
  logic [FIELD-1:0]   base_i;
  logic [FIELD-1:0]   base_q;
  logic [FIELD:0]     difference_i;
  logic [FIELD:0]     difference_q;

  // One-hot AND-OR, because count fans out to the 32 bits of each position
  always_comb begin
    report_element = '0;
    for (int position = 0; position < 4; position++) begin
      report_element = report_element | ({32{count_hot[position]}} & report[32*position +: 32]);
    end
  end

  assign base_i         = first_report ? '0 : selected[FIELD-1:0];
  assign base_q         = first_report ? '0 : selected[ELEMENT-1:FIELD];
  assign difference_i   = {report_element[15], report_element[15:0], 7'd0} - {base_i[FIELD-1], base_i};
  assign difference_q   = {report_element[31], report_element[31:16], 7'd0} - {base_q[FIELD-1], base_q};

  logic pipeline_clk;

  clock_gate u_pipeline_gate (
    .clk       (clk),
    .enable    (reading | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  logic [ELEMENT-1:0] stage_base;
  logic [FIELD:0]     stage_difference_i;
  logic [FIELD:0]     stage_difference_q;

  always_ff @(posedge pipeline_clk) begin
    if (!reset_n) begin
      stage_base         <= '0;
      stage_difference_i <= '0;
      stage_difference_q <= '0;
      write_element      <= 2'd0;
    end else begin
      stage_base         <= {base_q, base_i};
      stage_difference_i <= difference_i;
      stage_difference_q <= difference_q;
      write_element      <= count;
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

  // Granted in a cycle in which the requested beam is not being updated and
  // the beam multiplexer is free. The request stays up one cycle after the
  // grant, so no second grant.
  assign grant_now = depol_request
                   & !depol_grant
                   & !(busy & (update_beam == depol_beam))
                   & !reading
                   & !read_request;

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
