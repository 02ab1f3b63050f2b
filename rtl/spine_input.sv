// Symbol input stage with the stream checks, the page table and the page lookup.
module spine_input #(
  parameter int COMPLEX_MULTIPLIERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,            // raw pin, for tready only
  input  logic        reset_n,          // pin reset register
  input  logic        deep_reset_n,     // north row reset register

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [39:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tuser,

  output logic        beat_valid,
  output logic [2:0]  beat_beam,
  output logic [4:0]  beat_set,
  output logic        beat_page,
  output logic        beat_set_valid,
  output logic [39:0] beat_data,
  output logic        stream_error,

  output logic        open_valid,
  output logic [4:0]  open_set,
  output logic        open_page,
  output logic        opening,
  output logic [4:0]  opening_set,

  input  logic        commit_apply,
  input  logic [4:0]  commit_set,
  input  logic [4:0]  page_set,
  output logic        page_active,
  output logic [31:0] active_pages,
  output logic [31:0] valid_sets
);

  if (COMPLEX_MULTIPLIERS != 2 && COMPLEX_MULTIPLIERS != 4) begin : g_illegal
    $error("COMPLEX_MULTIPLIERS must be 2 or 4");
  end

  // PORT REGISTERS

  logic        input_valid;
  logic        input_last;
  logic [2:0]  input_beam;
  logic [4:0]  input_set;
  logic [39:0] input_data;

  // Tready takes the raw pin so that it drops at the first edge with rst_n low,
  // and it rises only once the north row has left reset. Partitions with two
  // multipliers take two cycles a block, so tready is then low every other cycle.
  logic ready_pause;

  assign ready_pause = (COMPLEX_MULTIPLIERS == 2) & s_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= deep_reset_n & !ready_pause;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    input_last <= s_axis_tlast;
    input_beam <= s_axis_tuser[2:0];
    input_set  <= s_axis_tuser[7:3];
    input_data <= s_axis_tdata;
  end

  // PAGE TABLE

  logic [31:0] active_page;
  logic [31:0] set_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_page <= '0;
      set_valid   <= '0;
    end else if (commit_apply) begin
      active_page[commit_set] <= ~active_page[commit_set];
      set_valid[commit_set]   <= 1'b1;
    end
  end

  assign page_active  = active_page[page_set];
  assign active_pages = active_page;
  assign valid_sets   = set_valid;

  // BEAT COUNTER AND CHECKS

  logic [2:0] count;                    // position of the next beat in its vector
  logic       discard;                  // drop beats until one carries beam 0
  logic       vector_open;
  logic       vector_error;
  logic [4:0] vector_set;
  logic       vector_page;
  logic       vector_set_valid;

  logic used;
  logic first;
  logic final_beat;
  logic beat_error;

  // The counter stays at 0 while beats are discarded.
  assign used       = input_valid & (!discard | (input_beam == 3'd0));
  assign first      = (count == 3'd0);
  assign final_beat = (count == 3'd7);

  assign beat_error = (input_beam != count)
                    | (!first & (input_set != vector_set))
                    | (input_last != final_beat);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count        <= 3'd0;
      discard      <= 1'b1;
      vector_open  <= 1'b0;
      vector_error <= 1'b0;
    end else if (used) begin
      count <= count + 3'd1;

      if (first) begin
        discard      <= 1'b0;
        vector_open  <= 1'b1;
        vector_error <= beat_error;
      end else begin
        vector_error <= vector_error | beat_error;
      end

      if (final_beat) begin
        discard     <= vector_error | beat_error;
        vector_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (used & first) begin
      vector_set       <= input_set;
      vector_page      <= active_page[input_set];
      vector_set_valid <= set_valid[input_set];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stream_error <= 1'b0;
    end else begin
      stream_error <= used & beat_error;
    end
  end

  // BROADCAST

  // An erroneous beat is sent in the counter's place with the first beat's set.
  assign beat_valid     = used;
  assign beat_beam      = count;
  assign beat_set       = first ? input_set : vector_set;
  assign beat_page      = first ? active_page[input_set] : vector_page;
  assign beat_set_valid = first ? set_valid[input_set] : vector_set_valid;
  assign beat_data      = input_data;

  // OPEN VECTOR

  assign open_valid  = vector_open;
  assign open_set    = vector_set;
  assign open_page   = vector_page;
  assign opening     = used & first;
  assign opening_set = input_set;

endmodule
